# Global placement

# Read the design and its constraints
read_db $::env(FLOW_BUILD)/2_floorplan.odb
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_sdc $::env(FUNC_SDC)

# Estimate clock wires on M5
source $::env(PLATFORM_DIR)/setRC.tcl
# Signal wires take the values fitted to route-3-eco's extraction (runs,
# Wire estimate correlation): the platform's 32.32 ohm/um leaves out the
# vias, which carry half of the routed resistance, and made the stages before
# routing judge setup about 60 ps kind at the worst endpoint.
set_wire_rc -signal -resistance $::env(WIRE_RC_SIGNAL_RES) -capacitance $::env(WIRE_RC_SIGNAL_CAP)
set_wire_rc -clock -layer M5

# Keep signals on M2 to M7
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

# Keep rst_n close to setup_ready
# The port budgets leave 65 ps between the two pins. The RTL's AND gate takes
# its SLVT twin, the reset's other loads move behind a root buffer, and both
# port nets are kept from port buffering and repair, which would put buffers
# on that path. The gate itself stays free, since a fixed gate stops the
# buffering of its other input's net (RSZ-3006). The hold ECO later adds an
# inverter at each port and makes the gate a NOR2 between them.
set ready_gate [get_cells $::env(READY_GATE)]
replace_cell $ready_gate $::env(READY_GATE_CELL)
set reset_loads {}
foreach pin [get_pins -of_objects [get_nets rst_n]] {
  if {[get_full_name [$pin instance]] ne $::env(READY_GATE)} {
    lappend reset_loads $pin
  }
}
insert_buffer -buffer_cell $::env(RESET_ROOT_BUFFER) -net rst_n -load_pins $reset_loads \
  -buffer_name rst_n_root -net_name rst_n_root
set_dont_touch [get_nets {rst_n setup_ready}]
puts "rst_n drives [llength [get_pins -of_objects [get_nets rst_n]]] pins, its root buffer [llength $reset_loads]"

# Remove synthesis's buffers behind the root buffer
# Synthesis buffers the reset by fanout alone, without places. From a root
# beside the pin its tree ran as a chain across the die and back (-229 ps
# after detailed placement's repair). Placement's repair and the buffer
# trees by location at detailed placement build it again from the cells'
# places instead.
set reset_buffers {}
set nets {}
foreach pin [get_pins -of_objects [get_nets rst_n] -filter "direction == input"] {
  if {[get_full_name [$pin instance]] ne $::env(READY_GATE)} {
    lappend nets [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_buffers [$inst getName]
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
# remove_buffers strips every buffer of the design when its argument is empty
# or names nothing, so the names go one to an argument.
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
puts "rst_n: [llength $reset_buffers] synthesis buffers removed behind the root buffer"

# Buffer the ports
buffer_ports -inputs -outputs

# Place the reset's root buffer beside the rst_n pin
# The port net is do-not-touch, so the parent drives all of its wire. Left
# free, the placer pulls the root buffer toward its loads, which left 45 fF
# and 178 ps on that net. Fixed during global placement, the reset's tree
# is placed from the root's real place, and detailed placement legalizes it.
set block [ord::get_db_block]
set reset_x [[[$block findBTerm rst_n] getBBox] xMin]
set row_y [[$block getCoreArea] yMin]
foreach iterm [[$block findNet rst_n] getITerms] {
  if {[[$iterm getInst] getName] ne $::env(READY_GATE)} {
    set reset_root [$iterm getInst]
  }
}
$reset_root setLocation [expr {$reset_x + 400}] $row_y
$reset_root setPlacementStatus FIRM
puts "rst_n's root buffer [$reset_root getName] fixed at [$reset_root getLocation], beside the pin"

# Place
# Routability mode is left off. It made placement a third slower, and the trial
# route after placement has no overflow without it.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)
$reset_root setPlacementStatus PLACED

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
write_db $::env(FLOW_BUILD)/3_1_global_place.odb
