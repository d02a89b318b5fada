# plane_compressor, functional mode

# Times in ps, capacitances in fF

# Core clock
create_clock -name clk -period 937.2 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros
# The kit gives fakeram_256x64 a typical view alone, so its delays take 10%
# either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan
# Shift is timed in its own mode, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {setup_valid setup_data[*] setup_ready}]
set_load 10 [get_ports {wr_valid wr_ready wr_addr[*] wr_data[*]}]
set_load 5 [get_ports {rst_n hresetn ahb_* irq scan_en scan_in[*] scan_out[*]}]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Setup link
set_input_delay {*}$core -max 375 [get_ports {setup_valid setup_data[*]}]
set_input_delay {*}$core -min 20 [get_ports {setup_valid setup_data[*]}]
set_output_delay {*}$core -max 375 [get_ports setup_ready]
set_output_delay {*}$core -min 0 [get_ports setup_ready]

# Write link
set_input_delay {*}$core -max 470 [get_ports wr_ready]
set_input_delay {*}$core -min 20 [get_ports wr_ready]
set_output_delay {*}$core -max 470 [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {wr_valid wr_addr[*] wr_data[*]}]

# Core reset
# It also reaches setup_ready through the ready gate, four inverting stages
# in the routed layout, which leaves that path 65.2 ps between this budget
# and the setup link's.
set_input_delay {*}$core -max 469 [get_ports rst_n]
set_input_delay {*}$core -min 20 [get_ports rst_n]

# AHB-Lite slave, interrupt and fabric reset
set_input_delay {*}$fabric -max 1125 [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready hresetn}]
set_input_delay {*}$fabric -min 100 [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready hresetn}]
set_output_delay {*}$fabric -max 1125 [get_ports {ahb_readyout ahb_resp ahb_rdata[*] irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_readyout ahb_resp ahb_rdata[*] irq}]

# Scan ports
# The parent holds the scan inputs and ignores the scan outputs in this mode,
# so they get half their chain's period, the project's own budget.
set_input_delay {*}$core -max 468.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 468.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Clear request, hclk to clk
# A two-flop synchronizer samples it, so its delay is bounded and not timed
# against the clock.
set_max_delay 937 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins fabric.clear_crossing.request_synchronizer.first_stage_reg/D]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_pins fabric.clear_crossing.request_synchronizer.first_stage_reg/D]

# Region base and size, hclk to clk
# Held in hclk before the request rises and sampled in clk only after its
# synchronized rise, so the bound keeps them ahead of the request.
set_max_delay 937 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {fabric.clear_crossing.clear_base_word[*]_reg/D fabric.clear_crossing.clear_size_word[*]_reg/D}]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_pins {fabric.clear_crossing.clear_base_word[*]_reg/D fabric.clear_crossing.clear_size_word[*]_reg/D}]

# Clear acknowledge, clk to hclk
# A two-flop synchronizer samples it.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_pins fabric.regs.clear_ack_synchronizer.first_stage_reg/D]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins fabric.regs.clear_ack_synchronizer.first_stage_reg/D]

# Snapshot request, hclk to clk
# A two-flop synchronizer samples it.
set_max_delay 937 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins fabric.snapshot_crossing.request_synchronizer.first_stage_reg/D]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_pins fabric.snapshot_crossing.request_synchronizer.first_stage_reg/D]

# Snapshot acknowledge, clk to hclk
# A two-flop synchronizer samples it.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_pins fabric.regs.snapshot_ack_synchronizer.first_stage_reg/D]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins fabric.regs.snapshot_ack_synchronizer.first_stage_reg/D]

# Counter snapshot, clk to hclk
# Copied in clk as the acknowledge rises and taken in hclk only after its
# synchronized rise, so the bound keeps the counts ahead of the acknowledge.
# The overflow flag compares the snapshot as it is taken.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {fabric.regs.items_copy[*]_reg/D fabric.regs.words_copy[*]_reg/D fabric.regs.dropped_copy[*]_reg/D fabric.regs.overflow_reg/D}]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins {fabric.regs.items_copy[*]_reg/D fabric.regs.words_copy[*]_reg/D fabric.regs.dropped_copy[*]_reg/D fabric.regs.overflow_reg/D}]

# Configured status, clk to hclk
# A two-flop synchronizer samples it.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_pins fabric.regs.configured_synchronizer.first_stage_reg/D]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins fabric.regs.configured_synchronizer.first_stage_reg/D]
