# Threshold ECO on the routed database
# On run clean-4 the second ECO left setup at -12.1 ps at SS on three
# endpoints of the lanes' first-stage compare (sign-off agreed to the tenth
# of a picosecond with its extraction), with hold met everywhere. Another
# ECO with a route costs about 1.6 hours. A cell and its SLVT twin differ
# only in the threshold implants: the same size, pins and metal, so a
# swap needs no new wire. Each cell on a path with less than
# ECO_THRESHOLD_MARGIN ps of setup at the slow corner, on the routed ECO's
# extraction, takes its SLVT twin, for up to ECO_THRESHOLD_ROUNDS rounds; scan flops
# too. Clock gates, tree cells (marked do-not-touch) and physical cells keep
# theirs, and a delay cell, which is there for hold, keeps its twin only
# while the paths through it keep ECO_THRESHOLD_HOLD_MARGIN ps of hold at
# either corner in func mode. A swap whose twin differs in
# any pin or obstruction shape other than its threshold implant, or swaps
# that take hold in either mode below zero (or below its value before them,
# where that was negative), stop the stage.
# On clean-4's second ECO a session of this script swapped 48 cells in one round
# and took setup at SS from -12.1 to -5.2 ps on that extraction, hold
# unchanged (+2.0 ps at FF). Every cell left on the worst path, wr_ready into
# control.committed[4], is SLVT already; without the flops it stopped at
# -7.9 ps (42 cells). The first version's shape check stopped at
# AND2x2_ASAP7_75t_SL, whose implant layers differ from the LVT cell's.

define_corners slow fast
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(MACRO_LIB)
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(MACRO_LIB)
read_db $::env(ROUTE_BUILD)/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GROUTE_ADJUSTMENT)
set block [ord::get_db_block]
set build $::env(ROUTE_BUILD)
set reports $build/reports
set stage 8_eco
# A master swap reports its nets to the global router, which must hold the
# routed guides for it (a session without this stopped with a crash in the
# router's callback at the first swap).
if {![grt::have_routes]} {
  utl::error FLW 185 "threshold: the routed database holds no global routes"
}
global_route -start_incremental
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
# Read the constraints again on the extraction, since the port budgets'
# reference register is picked from the clock arrivals at the time they are
# read: picked before the SPEF, with the tree's wires missing, it made the
# paths from the clk inputs 16.2 ps kinder than sign-off on clean-5's 9_eco.
read_sdc $::env(FUNC_SDC)

proc report_slack {tag} {
  foreach corner {slow fast} {
    puts [format "threshold: %s %s, func setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $tag $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
proc shift_hold {} {
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  set worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
  read_sdc $::env(FUNC_SDC)
  return $worst
}
report_slack "before"
set func_hold_before [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
set shift_hold_before [shift_hold]
puts [format "threshold: before, shift hold %.1f ps" $shift_hold_before]

# The SLVT twin of a master, or nothing
proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> stem vt]} {
    return ""
  }
  if {[regexp {^(DFF|ICG|TAP|FILL|DECAP|TIE)} $stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Every pin and obstruction shape of a master, in its own coordinates
proc shapes {master} {
  set list [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend list [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    # The threshold implant (LVTN, SLVTN, ...) is what the twins differ in
    regsub {^(SL|L|R)?VT([NP])$} $name {VT\2} name
    lappend list [list OBS $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $list]
}

set swapped {}
for {set round 1} {$round <= $::env(ECO_THRESHOLD_ROUNDS)} {incr round} {
  # Gather the cells first, since a timing update frees the paths
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                  -endpoint_path_count 4 -slack_max $::env(ECO_THRESHOLD_MARGIN)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $candidates [$inst getName]]} {
        continue
      }
      dict set candidates [$inst getName] [list $inst $pin]
    }
  }

  set count 0
  dict for {name candidate} $candidates {
    lassign $candidate inst pin
    set master [$inst getMaster]
    set twin [slvt_twin $master]
    if {$twin eq ""} {
      continue
    }
    if {[shapes $master] ne [shapes $twin]} {
      utl::error FLW 186 "threshold: [$twin getName] differs from [$master getName] in its pins or obstructions"
    }
    if {![$inst swapMaster $twin]} {
      utl::error FLW 187 "threshold: $name could not take [$twin getName]"
    }

    # Keep a delay cell's swap only while its paths keep their hold margin
    # A delay cell that hold repair put on a port's net delays the setup
    # paths that share the net as well (clean-6: 79 ps of HB4xp67 on
    # hresetn into ahb_readyout, -3.9 ps).
    if {[string match HB* [$master getName]]} {
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold < $::env(ECO_THRESHOLD_HOLD_MARGIN)} {
        $inst swapMaster $master
        puts "threshold: $name kept as [$master getName], hold $hold ps as [$twin getName]"
        continue
      }
    }
    lappend swapped "$name [$master getName] [$twin getName]"
    incr count
  }
  report_slack "round $round, $count cells to SLVT,"
  if {!$count} {
    break
  }
}
# Give the drivers of pins over the slew limit their SLVT twins
# On clean-6 the routed ECO's route left two clock leaf buffers' inputs, on
# the net of output_stage.slots[1]'s clock gate, at 322.2 and 320.3 ps at FF
# against 320 ps, after the ECO's own slew rounds had judged that net on the
# earlier wires. The twin drives the same pins and metal harder. Tree cells
# are marked do-not-touch, which a swap of threshold alone may pass.
proc slew_pins {corner} {
  global reports
  report_check_types -max_slew -violators -corner $corner > $reports/8_eco_slew_$corner.rpt
  set handle [open $reports/8_eco_slew_$corner.rpt]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins [get_pins $name]
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 189 "threshold: unparsed line in the slew report: $line"
    }
  }
  return $pins
}
proc slew_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> stem vt]} {
    return ""
  }
  if {[regexp {^(TAP|FILL|DECAP|TIE)} $stem] || [$master isBlock]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
# Only the net's driver is swapped. On clean-6's 7_eco its swap took the
# worse pin from 322.2 to 320.4 ps and the other under the limit, and swaps
# of the two drivers above it (the gate's branch buffer and its clock gate)
# moved neither pin, since the wire sets that edge.
set slew_swapped 0
foreach corner {slow fast} {
  foreach pin [slew_pins $corner] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [$inst getMaster]
    set twin [slew_twin $master]
    if {$twin eq ""} {
      puts "threshold: [get_full_name $pin] over the slew limit at $corner, driver [$inst getName] ([$master getName]) takes no twin"
      continue
    }
    if {[shapes $master] ne [shapes $twin]} {
      utl::error FLW 190 "threshold: [$twin getName] differs from [$master getName] in its pins or obstructions"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $twin]} {
      utl::error FLW 191 "threshold: [$inst getName] could not take [$twin getName]"
    }
    $inst setDoNotTouch $kept
    lappend swapped "[$inst getName] [$master getName] [$twin getName]"
    incr slew_swapped
    puts "threshold: [get_full_name $pin] over the slew limit at $corner, driver [$inst getName] takes [$twin getName]"
  }
}
set slew_left 0
foreach corner {slow fast} {
  incr slew_left [llength [slew_pins $corner]]
}
puts "threshold: $slew_swapped drivers of pins over the slew limit swapped, $slew_left pins over it left"
report_slack "after the slew swaps"

foreach line $swapped {
  puts "threshold: $line"
}
puts "threshold: [llength $swapped] cells swapped to their SLVT twins"

# Hold may not fall below zero, or below a negative value before the swaps
set func_hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
set shift_hold_after [shift_hold]
puts [format "threshold: after, func hold %.1f ps, shift hold %.1f ps" $func_hold $shift_hold_after]
if {$func_hold < min(0.0, $func_hold_before) || $shift_hold_after < min(0.0, $shift_hold_before)} {
  utl::error FLW 188 "threshold: the swaps took hold below its value before them"
}

# Write the views; no wire, fill or supply connection has changed
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog -remove_cells $physical $build/$stage.v

# Time on a new extraction of the same wires
foreach {layer ohms} $::env(VIA_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.spef
}
read_sdc $::env(FUNC_SDC)
report_design_area
foreach corner {slow fast} {
  puts [format "eco: %s %s, func setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $stage $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/${stage}_hold.rpt
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  puts [format "eco: %s %s, shift hold %.1f ps, tns %.1f ps" $stage $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
