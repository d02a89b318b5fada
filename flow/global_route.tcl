# Global route

# Read the tree at both corners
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
read_db $::env(ROUTE_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GROUTE_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(ROUTE_BUILD)/reports

# Route
# Without -allow_congestion the router stops on any overflow that it cannot
# remove, so a database written here has none.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# Time on the routes
# The SDC is read again so that its reference register is chosen on the
# routed estimate.
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
  puts [format "groute: %s before repair, setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# Repair slew, capacitance and setup on the routes
# SLVT is barred, so that the share stays as the tree stage left it. Hold is
# left to the ECO on the extracted wires, because the reroute after a hold
# repair here moved clock nets and made hold worse than before the repair.
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_MAX_PASSES) -verbose

# Legalize and route the nets that moved
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt

# Report
estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  puts [format "groute: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts "groute: no overflow left"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
write_db $::env(ROUTE_BUILD)/5_1_grt.odb
