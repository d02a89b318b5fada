# Hold ECO and port buffers on the routed database
# On clean-11 the routed ECO's route took three scan hops at FF below zero
# (-3.4 ps into output_stage.wr_data[179] from output_stage.slots[12], -2.1
# and -0.4 ps into two input_stage.coefficients registers, on the ECO's own
# extraction; the same in func and shift), where the ECO's estimate before
# its route had given every endpoint 12 ps. The threshold ECO after it took
# setup at SS to +10.0 ps and keeps hold as it is. This stage repairs hold
# on the threshold ECO's database and extraction to ECO_FIX_HOLD_MARGIN ps in
# both modes, with delay cells that keep func setup at ECO_FIX_SETUP_MARGIN
# ps, puts buffers at the two ports of the reset gate (below), and routes
# the changed nets as the routed ECO does (flow/eco_finish.tcl).

# Read the threshold ECO's design at both corners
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
read_db $::env(ROUTE_BUILD)/8_eco.odb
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
set reports $::env(ROUTE_BUILD)/reports

# Guides for the new nets; every other net keeps those that it was routed in
if {![grt::have_routes]} {
  utl::error FLW 192 "eco9: the routed database holds no global routes"
}
global_route -start_incremental

# Time on the threshold ECO's extraction; a changed net takes the placement
# estimate until the route's extraction (as in flow/eco.tcl)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/8_eco.spef
}
# The port budgets' reference register is picked when the constraints are
# read, so they are read again on the extraction
read_sdc $::env(FUNC_SDC)
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "eco9: %s %s, func setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    puts [format "eco9: %s %s, shift hold %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  read_sdc $::env(FUNC_SDC)
}
report_slack before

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

# Buffer the two ports of the reset gate
# Sign-off's electrical check wants a buffer or pad between each switching
# port and the logic, and on clean-11 it failed rst_n and setup_ready, whose
# port nets meet control.ready_gate directly: flow/global_place.tcl leaves
# them so, to keep the path between the two pins short (65.2 ps at the port
# budgets, +20.5 ps at SS on clean-11's 8_eco). Here the rst_n net drives a
# small buffer beside the gate, besides the reset's root buffer, and the
# gate drives setup_ready through a buffer of its own. The two port nets and
# the two new nets are do-not-touch, so that no repair lengthens the path.
set gate [$block findInst $::env(READY_GATE)]
if {$gate eq "NULL"} {
  utl::error FLW 196 "eco9: no instance $::env(READY_GATE)"
}
set reset_net [[$block findBTerm rst_n] getNet]
set ready_net [[$block findBTerm setup_ready] getNet]
set gate_input [$gate findITerm A]
set gate_output [$gate findITerm Y]
if {[$gate_input getNet] ne $reset_net || [$gate_output getNet] ne $ready_net} {
  utl::error FLW 197 "eco9: $::env(READY_GATE) does not sit between the rst_n and setup_ready port nets"
}
$reset_net setDoNotTouch 0
$ready_net setDoNotTouch 0
lassign [$gate getLocation] gate_x gate_y
proc port_buffer {cell name net_name} {
  global block gate_x gate_y
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 198 "eco9: no cell $cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}
lassign [port_buffer $::env(RESET_PORT_BUFFER) rst_n_port_buffer rst_n_buffered] buffer net
$gate_input disconnect
[$buffer findITerm A] connect $reset_net
[$buffer findITerm Y] connect $net
$gate_input connect $net
$net setDoNotTouch 1
lassign [port_buffer $::env(READY_PORT_BUFFER) setup_ready_port_buffer setup_ready_gated] buffer net
$gate_output disconnect
$gate_output connect $net
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $ready_net
$net setDoNotTouch 1
$reset_net setDoNotTouch 1
$ready_net setDoNotTouch 1
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/8_eco.spef
}
read_sdc $::env(FUNC_SDC)
foreach {corner delay} {slow max fast min} {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports setup_ready] -path_delay $delay -corner $corner]
  if {[llength $paths] != 1} {
    utl::error FLW 199 "eco9: no timed path from rst_n to setup_ready at $corner"
  }
  puts [format "eco9: rst_n to setup_ready through the port buffers, %s %s slack %.1f ps, estimated" $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack]]
}

# Repair hold under func setup
# As in the routed ECO (flow/eco.tcl): the func constraints with the shift
# mode's hold terms, scan_en left free and the functional inputs' minimum
# delays at 0 ps, so that one repair sees the hold of both modes and the
# setup of the func mode.
proc hold_sdc {path} {
  set handle [open $::env(FUNC_SDC)]
  set text [read $handle]
  close $handle
  set lines {}
  set minimums 0
  set cases 0
  foreach line [split $text "\n"] {
    if {[regexp {^set_case_analysis 0 \[get_ports scan_en\]$} $line]} {
      incr cases
      continue
    }
    if {[regexp {^set_input_delay .* -min (20|100) } $line]} {
      regsub { -min (20|100) } $line { -min 0 } line
      incr minimums
    }
    lappend lines $line
  }
  if {$cases != 1 || $minimums != 4} {
    utl::error FLW 193 "eco9: $::env(FUNC_SDC) gave $cases scan_en cases and $minimums functional input minimums, not 1 and 4"
  }
  set handle [open $path w]
  puts $handle "# $::env(FUNC_SDC) with scan_en free and the functional inputs' minimum"
  puts $handle "# delays at 0 ps, written by flow/eco_hold.tcl for its hold repair"
  puts $handle [join $lines "\n"]
  close $handle
}
hold_sdc $reports/9_eco_hold.sdc
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
read_sdc $reports/9_eco_hold.sdc
if {[catch {repair_timing -hold -hold_margin $::env(ECO_FIX_HOLD_MARGIN) -setup_margin $::env(ECO_FIX_SETUP_MARGIN) \
    -verbose} message]} {
  puts "eco9: hold repair under func setup stopped: $message"
}

# Repair the shift hold that is left, with the input port nets held
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_FIX_HOLD_MARGIN) -verbose} message]} {
  puts "eco9: shift hold repair stopped: $message"
}
foreach net $held {
  $net setDoNotTouch 0
}
read_sdc $::env(FUNC_SDC)
unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
set_dont_use $::env(DONT_USE_CELLS)
report_slack "after hold repair, estimated"

# Legalize the new cells alone
# Every cell that was there before is locked, so that the legalizer moves
# only the new ones and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed, and of each new cell's nets
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 194 "eco9: $name moved or changed, which this stage does not route"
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
puts "eco9: $changed cells new, [dict size $touched] nets changed, $cleared of them lose their wires"

# Hand the placement to the route (flow/eco_finish.tcl)
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 195 "eco9: $unguided nets are left without guides after the incremental global route"
}
write_db $::env(ROUTE_BUILD)/9_eco_placed.odb
