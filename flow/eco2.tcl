# Second timing ECO

# Read the ECO's design at both corners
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
# Take out the fillers before any estimate: a cell removed under one stops
# the next edit with EST-0104
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -resistance $::env(WIRE_RC_SIGNAL_RES) -capacitance $::env(WIRE_RC_SIGNAL_CAP)
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GROUTE_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/clock_slew.tcl
set reports $::env(ROUTE_BUILD)/reports

# Guides for the nets that the edits change
# The global router works incrementally from here to the end of the edits:
# each net that an edit makes or changes gets guides, and every other net
# keeps those that its wires were routed in, which the ECO's route then
# follows (flow/eco_finish.tcl). A whole route on new guides moved the wires
# that the repair had been judged on (clean-2's first ECO: -65.5 to -131.4
# ps). On clean-2's 6_final a probe guided a new net in 11 s and left an
# untouched net's guides as they were.
if {![grt::have_routes]} {
  utl::error FLW 176 "eco: the routed database holds no global routes"
}
global_route -start_incremental
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Time on the ECO's extraction
# Repair estimates each net that it changes from the placement, with the
# wire values above, only once an estimate has set the source; without one a
# changed net had no wire at all, which made route-3's ECO report -15.1 ps
# where the extraction gave -83.3. The extraction then replaces the estimate
# on every net that it holds.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/7_eco.spef
}
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "eco2: %s %s, func setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    puts [format "eco2: %s %s, shift hold %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  read_sdc $::env(FUNC_SDC)
}
read_sdc $::env(FUNC_SDC)
report_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_electrical_before.rpt

# Record each cell and the pins of each net
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Split the long wires that miss slew
# The pins still over the limit on route-3's ECO sat at the far ends of long
# wires whose drivers were sized up already (BUFx5 to BUFx24). At the fast
# corner more pins missed than at the slow one, since the wire's delay hardly
# changes with the corner while the loads' pin capacitance is larger there. A
# repeater halfway between the driver and the far loads takes those loads off
# the driver's wire, and its input sees half the wire.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
    set box [$bterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc slew_pins {corner} {
  global reports
  report_check_types -max_slew -violators -corner $corner > $reports/8_eco_slew_$corner.rpt
  set handle [open $reports/8_eco_slew_$corner.rpt]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 163 "eco2: unparsed line in the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}
set violating {}
foreach corner {slow fast} {
  foreach name [slew_pins $corner] {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend violating $net $pin
  }
}
set repeaters 0
set clock_nets 0
dict for {net_name pins} $violating {
  set net [get_nets $net_name]
  # A clock net over the limit is left alone: its loads are the tree's own
  # buffers, which are do-not-touch, and insert_buffer stopped the stage on
  # one with RSZ-3006 on clean-2's first ECO, which was routed again whole.
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    incr clock_nets
    puts "eco2: $net_name is a clock net over the slew limit, left to the tree"
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::error FLW 164 "eco2: net $net_name has [llength $driver] drivers"
  }
  lassign [pin_location $driver] dx dy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_location $load] lx ly
    set to_driver [expr {abs($lx - $dx) + abs($ly - $dy)}]
    set near_violator 0
    foreach pin $pins {
      lassign [pin_location $pin] px py
      if {abs($lx - $px) + abs($ly - $py) < $to_driver} {
        set near_violator 1
      }
    }
    if {$near_violator || [lsearch -exact $pins $load] >= 0} {
      lappend far [get_full_name $load]
      set sum_x [expr {$sum_x + $lx}]
      set sum_y [expr {$sum_y + $ly}]
    }
  }
  set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $units}]
  set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $units}]
  insert_buffer -buffer_cell $::env(ECO2_REPEATER) -net $net -load_pins [get_pins $far] -location [list $x $y] \
    -buffer_name eco2_repeater -net_name eco2_repeater_net
  incr repeaters
  set repeater NULL
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $far 0]]] -filter "direction==output"] {
    set repeater [[sta::sta_to_db_pin $pin] getInst]
  }
  if {$repeater eq "NULL" || [[$repeater getMaster] getName] ne $::env(ECO2_REPEATER)} {
    utl::error FLW 166 "eco2: the repeater on $net_name was not made"
  }
  # Check where it went, since the estimate follows the cell's place
  lassign [$repeater getLocation] rx ry
  if {abs($rx / double($units) - $x) > 2.0 || abs($ry / double($units) - $y) > 2.0} {
    utl::error FLW 168 [format "eco2: the repeater on %s is at (%.1f, %.1f), not (%.1f, %.1f)" $net_name \
      [expr {$rx / double($units)}] [expr {$ry / double($units)}] $x $y]
  }
  puts [format "eco2: %s, %d of its loads behind a repeater at (%.1f, %.1f)" $net_name [llength $far] $x $y]
}
puts "eco2: $repeaters repeaters on nets over the slew limit, $clock_nets clock nets over it left alone"

# Launch the lanes' operands earlier
# The lane's first-stage compare (capture.beat_coefficients into
# lanes[0].lane_unit.held_highest) missed setup by 58.0 ps on route-3-eco,
# about 25 levels of SLVT logic with its launch clock 74 ps behind the capture
# clock: the beat gate sits at the end of a chain of balancing buffers. The
# paths into the beat registers had 183.7 ps of setup and the gate's enable
# 499.8 ps. The gate's clock pin moves ECO2_EARLY_LEVELS buffers up its
# chain, and buffers left without a load go. On route-3-eco's extraction
# with the placement estimate, four levels took the compare from -58.0 to
# +20.4 ps and the paths into the beat registers to 115.5 ps, and left 115
# hold endpoints at the fast corner down to -29.8 ps for the hold repair
# below (runs/Routing).
set gate [$block findInst $::env(ECO2_EARLY_GATE)]
if {$gate eq "NULL"} {
  utl::error FLW 169 "eco2: no instance $::env(ECO2_EARLY_GATE)"
}
set gate_clock [$gate findITerm CLK]
set clock_net [$gate_clock getNet]
set passed {}
for {set level 0} {$level < $::env(ECO2_EARLY_LEVELS)} {incr level} {
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCoreAutoPlaceable]
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 170 "eco2: level $level above $::env(ECO2_EARLY_GATE) is no buffer"
  }
  set buffer [$driver getInst]
  lappend passed $buffer
  set clock_net [[$buffer findITerm A] getNet]
}
disconnect_pin [[$gate_clock getNet] getName] $::env(ECO2_EARLY_GATE)/CLK
connect_pin [$clock_net getName] $::env(ECO2_EARLY_GATE)/CLK
set removed {}
foreach buffer $passed {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    lappend removed [$buffer getName]
    set output_name [$output getName]
    $buffer setDoNotTouch 0
    delete_instance [$buffer getName]
    delete_net $output_name
  }
}
puts "eco2: $::env(ECO2_EARLY_GATE) clocked from [$clock_net getName], [llength $passed] levels up; removed $removed"

# Register clock pins with a slow edge (flow/clock_slew.tcl)
# On clean-3 this ECO's route took one register clock pin from 59.9 to 68.0
# ps at the slow corner, so this ECO checks them again on the first ECO's
# extraction, with the margin that ECO_CLOCK_SLEW leaves.
clock_slew_rounds eco2
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/7_eco.spef
}
report_slack "after the early launch, estimated"

# Repair slew and capacitance with a margin
# On route-3-eco2's own extraction 50 pins missed slew again, on six nets
# (net6319, a BUFx10 with 75 loads, at 381 ps at SS) that were under the
# limit before its route or that its route made longer (a scan hop from 15.6
# to 22.2 fF). Repair works to ECO2_SLEW_MARGIN percent under the limits.
repair_design -slew_margin $::env(ECO2_SLEW_MARGIN) -cap_margin $::env(ECO2_SLEW_MARGIN) -verbose
report_slack "after slew repair, estimated"

# Repair setup on the extraction
# New nets are estimated from placement with the wire values that the
# extraction of route-3's ECO gives, and a margin covers the rest.
repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_MAX_PASSES) -skip_buffer_removal -verbose
report_slack "after setup repair, estimated"

# Repair hold in both modes
# Hold repair reads one mode at a time. The func repair keeps func setup, and
# the shift repair, whose buffers sit on the scan and input paths, is checked
# against func setup after it. The shift constraints are read over the func
# ones, which they replace but for the case analysis on scan_en, which the
# shift mode leaves free. The delay cells (HOLD_CELLS), which mapping and
# setup repair leave alone, are free for it.
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose} message]} {
  puts "eco2: func hold repair stopped: $message"
}
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose} message]} {
  puts "eco2: shift hold repair stopped: $message"
}
read_sdc $::env(FUNC_SDC)
unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
set_dont_use $::env(DONT_USE_CELLS)
report_slack "after hold repair, estimated"

# Legalize the new and resized cells alone
# A cell swapped to another threshold keeps its footprint and is locked too.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {}
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [footprint [lindex [dict get $cells $name] 0]] eq
      [footprint [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
# A cell swapped in place to another threshold keeps its pins, since the
# flavors of a cell differ only in the threshold layers, and so do its nets.
set touched {}
set free_boxes {}
set swapped 0
set margin [expr {round($::env(ECO_ROUTE_CELL_MARGIN) * $units)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]} {
    lassign [dict get $cells $name] master location orient
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]
        && $orient eq [$inst getOrient]} {
      incr swapped
      continue
    }
  }
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]} {
    set box [$inst getBBox]
    lappend free_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco2: [llength $free_boxes] cells new, moved or resized, $swapped swapped in place, [dict size $touched] nets changed, $cleared of them lose their wires"

# Hand the changed placement to the route
# The router routes the unwired nets in its incremental mode
# (flow/eco_finish.tcl), once for each attempt, in a session of its own,
# since the router keeps its own copy of the design between calls in one
# session. The boxes of the changed cells are written for the records.
set handle [open $::env(ROUTE_BUILD)/8_eco_free.txt w]
foreach box $free_boxes {
  puts $handle $box
}
close $handle
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion_eco.rpt
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 178 "eco: $unguided nets are left without guides after the incremental global route"
}
write_db $::env(ROUTE_BUILD)/8_eco_placed.odb
