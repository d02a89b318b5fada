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

# Inverters at the two ports of the reset gate
# Sign-off's electrical check wants a buffer or pad (an inverter counts as
# a buffer) between each switching port and the logic. Up to here the port
# nets of rst_n and setup_ready meet control.ready_gate directly, because
# flow/global_place.tcl keeps the path between the two pins short (65.2 ps
# at the port budgets). A buffer at each side of the AND gate would make six
# stages of about 11 ps each at SS, too slow for that. Four stages do it here:
# setup_ready = !!(NOR(!rst_n, !offer)), with an inverter on the rst_n port
# net, the gate as a NOR2, and two inverters ahead of the setup_ready port
# (Routing, "Hold ECO and the reset gate's port cells"). The
# reset's root buffer, the other load of the rst_n port net, moves beside
# the pin, so that its 20 um wire from the pin is driven by the root buffer
# and not by the parent through the port. The port nets and the nets between
# them are do-not-touch, so that no repair lengthens the path.
set gate [$block findInst $::env(READY_GATE)]
if {$gate eq "NULL"} {
  utl::error FLW 196 "eco9: no instance $::env(READY_GATE)"
}
set reset_net [[$block findBTerm rst_n] getNet]
set ready_net [[$block findBTerm setup_ready] getNet]
set gate_reset [$gate findITerm A]
set gate_offer [$gate findITerm B]
set gate_output [$gate findITerm Y]
set offer_net [$gate_offer getNet]
if {[$gate_reset getNet] ne $reset_net || [$gate_output getNet] ne $ready_net} {
  utl::error FLW 197 "eco9: $::env(READY_GATE) does not sit between the rst_n and setup_ready port nets"
}
set root {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend root [$iterm getInst]
  }
}
if {[llength $root] != 1 || ![string match BUF* [[[lindex $root 0] getMaster] getName]]} {
  utl::error FLW 198 "eco9: the rst_n port net has [llength $root] loads besides the gate, not the reset's root buffer alone"
}
set root [lindex $root 0]
$reset_net setDoNotTouch 0
$ready_net setDoNotTouch 0
set reset_x [[[$block findBTerm rst_n] getBBox] xMin]
set ready_x [[[$block findBTerm setup_ready] getBBox] xMin]
lassign [$gate getLocation] gate_x gate_y
proc new_cell {cell name x} {
  global block gate_y
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 199 "eco9: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $gate_y
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}
set new_nets {}
$gate_reset disconnect
$gate_offer disconnect
$gate_output disconnect
set gate_master [[ord::get_db] findMaster $::env(READY_GATE_ECO_CELL)]
if {$gate_master eq "NULL" || ![$gate swapMaster $gate_master]} {
  utl::error FLW 200 "eco9: $::env(READY_GATE) could not take $::env(READY_GATE_ECO_CELL)"
}
set reset_inverted [new_net rst_n_inverted]
set inverter [new_cell $::env(READY_PORT_INVERTER) rst_n_port_inverter [expr {$reset_x - 300}]]
[$inverter findITerm A] connect $reset_net
[$inverter findITerm Y] connect $reset_inverted
$gate_reset connect $reset_inverted
set offer_inverted [new_net offer_inverted]
set inverter [new_cell $::env(READY_OFFER_INVERTER) ready_offer_inverter $gate_x]
[$inverter findITerm A] connect $offer_net
[$inverter findITerm Y] connect $offer_inverted
$gate_offer connect $offer_inverted
set gated [new_net setup_ready_gated]
$gate_output connect $gated
set inverted [new_net setup_ready_inverted]
set inverter [new_cell $::env(READY_OFFER_INVERTER) setup_ready_inverter $ready_x]
[$inverter findITerm A] connect $gated
[$inverter findITerm Y] connect $inverted
set inverter [new_cell $::env(READY_PORT_INVERTER) setup_ready_port_inverter [expr {$ready_x + 300}]]
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $ready_net
# A do-not-touch net takes no new connection, so the marks come last
foreach net [concat $new_nets [list $reset_net $ready_net]] {
  $net setDoNotTouch 1
}
set root_name [$root getName]
set root_was [$root getLocation]
set root_kept [$root isDoNotTouch]
$root setDoNotTouch 0
$root setLocation [expr {$reset_x + 400}] $gate_y
$root setDoNotTouch $root_kept
puts "eco9: $root_name moves from $root_was to [$root getLocation], beside the rst_n pin"
set edited [list [$gate getName] $root_name]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/8_eco.spef
}
read_sdc $::env(FUNC_SDC)
foreach {corner delay} {slow max fast min} {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports setup_ready] -path_delay $delay -corner $corner]
  if {[llength $paths] != 1} {
    utl::error FLW 201 "eco9: no timed path from rst_n to setup_ready at $corner"
  }
  puts [format "eco9: rst_n to setup_ready through the port inverters, %s %s slack %.1f ps, estimated" $corner \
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
  if {[dict exists $cells [$inst getName]] && [lsearch -exact $edited [$inst getName]] < 0
      && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {![dict exists $cells $name] || [lsearch -exact $edited $name] >= 0} {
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
puts "eco9: $changed cells new or edited, [dict size $touched] nets changed, $cleared of them lose their wires"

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
