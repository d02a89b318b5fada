# Detailed placement

# Read the design and its constraints
read_db $::env(FLOW_BUILD)/3_2_scan_stitch.odb
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Signal wires take the values fitted to route-3-eco's extraction (runs,
# Wire estimate correlation): the platform's 32.32 ohm/um leaves out the
# vias, which carry half of the routed resistance, and made the stages before
# routing judge setup about 60 ps kind at the worst endpoint.
set_wire_rc -signal -resistance $::env(WIRE_RC_SIGNAL_RES) -capacitance $::env(WIRE_RC_SIGNAL_CAP)
set_wire_rc -clock -layer M5

# Keep signals on M2 to M7
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, capacitance and fanout
# The functional constraints hold scan_en low, and repair skips a constant net,
# so lift that case while repairing to have the enable buffered for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the estimated wires
# Cells may swap to SLVT here; the share is counted against its 35% limit.
repair_timing -setup -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report
set reports $::env(FLOW_BUILD)/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
write_db $::env(FLOW_BUILD)/3_place.odb
write_sdc $::env(FLOW_BUILD)/3_place.sdc

# Estimate congestion by a trial global route
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion -verbose
