# Fill and final views

# Read the routed design at both corners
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
read_db $::env(ROUTE_BUILD)/5_2_route.odb
set block [ord::get_db_block]
set reports $::env(ROUTE_BUILD)/reports

# Count router markers before the fill
# The checker also marks some false violations at its tile edges, so the fill
# is judged by the markers that it adds.
drt::check_drc -output_file $reports/6_final_drc_before_fill.rpt
proc markers {file} {
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}
set before [markers $reports/6_final_drc_before_fill.rpt]

# Fill every row
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Check that the fill added no marker
drt::check_drc -output_file $reports/6_final_drc.rpt
set after [markers $reports/6_final_drc.rpt]
puts "finish: $after router markers after the fill, $before before it"
# The views are still written, so that sign-off judges the markers on the GDS.
if {$after > $before} {
  utl::warn FLW 130 "the fill added [expr {$after - $before}] router markers, see $reports/6_final_drc.rpt"
}

# Write the final views before extraction, which drops the router's patches
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ROUTE_BUILD)/6_final.odb
write_def $::env(ROUTE_BUILD)/6_final.def
write_verilog -remove_cells $physical $::env(ROUTE_BUILD)/6_final.v

# Time on the extracted wires
# M8 and M9 carry no resistance in the platform, so the extraction rules'
# values are set for any report that reads the supply straps.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_BUILD)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/6_final.spef
}
read_sdc $::env(FUNC_SDC)
write_sdc $::env(ROUTE_BUILD)/6_final.sdc

# Report
report_design_area
foreach corner {slow fast} {
  puts [format "finish: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_cell_usage
