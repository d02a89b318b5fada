# Detailed route

# Read the global routes at both corners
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
read_db $::env(ROUTE_BUILD)/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 120 "5_1_grt.odb holds no global routes"
}
set block [ord::get_db_block]
set reports $::env(ROUTE_BUILD)/reports

# Route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "droute: $violations violations and $unrouted unrouted nets left"

# Save before extraction, which drops the router's patches
write_db $::env(ROUTE_BUILD)/5_2_route.odb

# Time on the extracted wires
# The extraction has one set of rules, read into each corner.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_BUILD)/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/5_2_route.spef
}
read_sdc $::env(FUNC_SDC)

# Report
report_design_area
foreach corner {slow fast} {
  puts [format "droute: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_2_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/5_2_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.rpt
