# ECO route and finish

# Read the ECO's placement, or the last attempt's route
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
set stage $::env(ECO_STAGE)
set attempt $::env(ECO_ATTEMPT)
set build $::env(ROUTE_BUILD)
set reports $build/reports
# ECO_INPUT is placed for the ECO's placement, retry for the last attempt's
# route with the nets at its markers unwired.
set input $build/${stage}_$::env(ECO_INPUT).odb
read_db $input
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GROUTE_ADJUSTMENT)
source flow/eco_route.tcl
set block [ord::get_db_block]

# Route every net again, or in the router's incremental mode
# With ECO_ROUTE_FULL=1 every signal net loses its wires and the router
# routes the whole block as the detailed route stage does. In the
# incremental mode it keeps the wiring that it reads where no marker lies on
# it and routes the nets that the ECO unwired, and the nets whose wires end
# on a gcell line inside one of their own pins lose their wires first
# (unwire_split_pin_ends, flow/eco_route.tcl). Both follow the guides that
# the ECO's session kept and made. On route-5's ECO placement, with guides
# made new by a global route here, the incremental mode stopped with
# DRT-1231 (a pin without access point) at pins of flops far from any
# changed cell (run eco-native-1, runs/Routing); the stage's loop follows
# such an attempt with a whole route.
set full [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL)}]
set unwired 0
if {$full} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
} else {
  set unwired [llength [unwire_split_pin_ends $block]]
}
puts "eco route: attempt $attempt reads [file tail $input], [expr {$full ? "routes every net, $unwired unwired" : "routes incrementally, $unwired split nets unwired"}]"

# The router follows the guides that the ECO's session kept and made
# (flow/eco.tcl); no global route runs here.
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 179 "eco route: $unguided nets have no guides"
}
set start [clock seconds]
detailed_route -output_drc $reports/${stage}_drc_$attempt.rpt \
  -droute_end_iter [expr {$full ? $::env(DROUTE_END_ITERATION) : $::env(ECO_ROUTE_END_ITERATION)}] -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco route: attempt $attempt left $markers markers in [expr {[clock seconds] - $start}] s"

# Drop the nets at each marker and hand them to the next attempt
# The stage's loop stops after ECO_ROUTE_ATTEMPTS attempts that leave markers.
if {$markers} {
  lassign [marker_report $reports/${stage}_drc_$attempt.rpt] names boxes
  foreach name $names {
    # The report leaves out the escapes that the database keeps in names
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 162 "eco route: the marker names $name, which is no net of the design"
    }
    # A supply net in a marker keeps its wiring; the signal nets beside it
    # route again.
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $build/${stage}_retry.odb
  puts "eco route: [llength $names] nets named in the markers route again in attempt [expr {$attempt + 1}]"
  exit 3
}

# Check that every net is wired
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 165 "eco route: $unrouted nets are left without wires"
}

# Fill again and write the views before extraction
# global_connect leaves the supply pins of a do-not-touch instance alone: on
# route-3 the 29 buffers of the skew and trim steps, marked so, came out with
# their supply pins on no net (the sign-off grid check). The marks are lifted
# while it runs.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}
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

# Time on the new extraction
# The cut resistances are the platform's via values, as the sign-off
# extraction sets them.
foreach {layer ohms} $::env(VIA_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Report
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  puts [format "eco: %s %s, shift hold %.1f ps, tns %.1f ps" $stage $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
