# Clock tree

# Read the placed design at both corners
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
read_db $::env(ROUTE_BUILD)/3_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Signal wires take the values fitted to route-3-eco's extraction (runs,
# Wire estimate correlation): the platform's 32.32 ohm/um leaves out the
# vias, which carry half of the routed resistance, and made the stages before
# routing judge setup about 60 ps kind at the worst endpoint.
set_wire_rc -signal -resistance $::env(WIRE_RC_SIGNAL_RES) -capacitance $::env(WIRE_RC_SIGNAL_CAP)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Take the macro clock pins off the tree
# The tree builder would give the macros a branch of their own, clocked well
# apart from the registers, so they are hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    utl::error FLW 100 "[$inst getName] has no $::env(MACRO_CLOCK_PIN) pin on clk"
  }
  $pin disconnect
  lappend macro_pins $pin
}
puts "cts: [llength $macro_pins] macro clock pins taken off clk"

# Build the trees of clk and hclk
# The builder's own rule on the root nets is left off, since it stops the
# repair after the tree with ODB-0445. The spacing rule goes on every clock net
# at the end of this stage.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
detailed_placement

# Move each buffer of the ungated trees to the middle of its sinks
# The tree builder puts a branch buffer at its branch point, which can lie far
# from the sinks that it drives: one ungated branch drove the leaves of the
# coefficient input registers 20 to 100 um west of it, which came out up to
# 100 ps late on the global routes. A buffer whose sinks' centre lies more than
# CLOCK_RELOCATE_DISTANCE um away moves there; leaves first, so that each level
# sees its sinks' new places. Only the ungated trees, which hold the port
# registers, are treated: moved into the middle of their sinks, the output
# queue's slot buffers lengthened the slot roots and crowded M5 and M6.
proc sink_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set ungated_buffers {}
set pending [list $clock_net [[$block findBTerm hclk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![dict exists $ungated_buffers [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        dict set ungated_buffers [$inst getName] $inst
        lappend pending $output
      }
    }
  }
}
set tree_buffers {}
foreach inst [dict values $ungated_buffers] {
  if {[regexp {^clkbuf_(leaf_|[0-9]+_)} [$inst getName]]} {
    set level [expr {[string match clkbuf_leaf_* [$inst getName]] ? 99 : [lindex [split [$inst getName] _] 1]}]
    lappend tree_buffers [list $level $inst]
  }
}
set relocated 0
foreach entry [lsort -integer -decreasing -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set centre [sink_centre $inst]
  if {![llength $centre]} {
    continue
  }
  lassign $centre cx cy
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($cx - $x) + abs($cy - $y) > $::env(CLOCK_RELOCATE_DISTANCE) * $dbu} {
    $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
    incr relocated
    puts [format "cts: %s moved %.1f um to the middle of its sinks" [$inst getName] \
      [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]]
  }
}
detailed_placement
puts "cts: $relocated ungated tree buffers moved to the middle of their sinks"

# Time the tree
# Clock nets get no wire parasitics while the clocks are ideal, so the clocks
# are propagated before the estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pick the arrival of the balance corner
# get_property gives the late arrival at the slow corner and the early one at
# the fast corner, so each corner is compared with itself.
if {$::env(CLOCK_CORNER) eq "fast"} {
  set arrival_property arrival_min_rise
} else {
  set arrival_property arrival_max_rise
}

# Mean arrival over a list of pins
proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Mean register arrival on clk, macros left out
proc mean_register_arrival {property} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins $property]
}

# Follow a clock pin back to the gate above it, or to the port
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 101 "clock net [$net getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Group the macro clock pins that face each other across a channel
# The macros are hung first, since their chains load the port's net, and the
# group balance and the port register trim below then measure that load.
set groups {}
foreach pin $macro_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($x - $group_x) + abs($y - $group_y) <= $::env(MACRO_CLOCK_GROUP) * $dbu} {
      lset groups $index [list $group_x $group_y [concat $members [list $pin]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $pin]]
  }
}

# Give each group a buffer of its own at its pins
set macro_buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set buffers {}
set index 0
foreach group $groups {
  lassign $group x y members
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $members {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $members]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: [llength $buffers] macro clock buffers for [llength $macro_pins] macros"

# Mean arrival of a group's macro pins
proc group_arrival {members property} {
  set total 0.0
  foreach pin $members {
    set total [expr {$total + [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] $property]}]
  }
  return [expr {$total / [llength $members]}]
}

# Feed each buffer by a chain of its own from the clock port
# A tap on a register tree net loads that net, so each move of a tap moved the
# registers behind it: retuned after the group balance, the taps left the
# ungated registers 35 ps earlier and twelve groups up to 38 ps late. Each
# macro buffer is fed instead by a chain of buffers that starts at the clk
# pin and runs straight to it. The chains load only the port's net, by one
# pin each, so their length sets the macro arrival and leaves the register
# trees as they are. A round sets each chain's length from the error that it
# measured and the step that a buffer gave.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set clock_pin_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2}]
set macro_chains {}
set macro_chain_names 0

# Rebuild the chain of macro buffer INDEX with COUNT buffers
proc build_macro_chain {index count} {
  global block clock_net macro_buffer_master buffers macro_chains macro_chain_names \
    clock_pin_x clock_pin_y
  set buffer [lindex [lindex $buffers $index] 0]
  if {[dict exists $macro_chains $index]} {
    foreach inst [dict get $macro_chains $index] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [$buffer getLocation] x y
  set chain {}
  set upstream $clock_net
  for {set step 0} {$step < $count} {incr step} {
    set name macro_clock_chain_[incr macro_chain_names]
    set inst [odb::dbInst_create $block $macro_buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($clock_pin_x + ($x - $clock_pin_x) * $step / double($count))}] \
      [expr {int($clock_pin_y + ($y - $clock_pin_y) * $step / double($count))}]
    $inst setPlacementStatus PLACED
    lappend chain $inst
    set upstream $net
  }
  $input connect $upstream
  dict set macro_chains $index $chain
}

proc tune_macro_buffers {} {
  global buffers macro_chains arrival_property
  set lead $::env(MACRO_CLOCK_LEAD)
  set target [expr {[mean_register_arrival $arrival_property] - $lead}]
  set step_guess $::env(MACRO_CLOCK_STEP_GUESS)

  # First chains from the guessed step, less the port's drive and the wire
  set counts {}
  set steps {}
  for {set index 0} {$index < [llength $buffers]} {incr index} {
    if {[dict exists $macro_chains $index]} {
      dict set counts $index [llength [dict get $macro_chains $index]]
    } else {
      set count [expr {max(0, int(round($target / $step_guess)) - 2)}]
      build_macro_chain $index $count
      dict set counts $index $count
    }
    dict set steps $index $step_guess
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  for {set round 0} {$round < $::env(MACRO_CLOCK_TRIES)} {incr round} {
    set changed {}
    set before {}
    for {set index 0} {$index < [llength $buffers]} {incr index} {
      set members [lindex [lindex $buffers $index] 1]
      set arrival [group_arrival $members $arrival_property]
      set error [expr {$arrival - $target}]
      if {abs($error) <= $::env(MACRO_CLOCK_TOLERANCE)} {
        continue
      }
      set count [dict get $counts $index]
      set new [expr {max(0, $count - int(round($error / [dict get $steps $index])))}]
      if {$new == $count} {
        set new [expr {$error > 0 ? max(0, $count - 1) : $count + 1}]
      }
      if {$new == $count} {
        continue
      }
      build_macro_chain $index $new
      dict set before $index [list $count $arrival]
      dict set counts $index $new
      lappend changed $index
    }
    puts "cts: macro chain round $round, [llength $changed] chains changed"
    if {![llength $changed]} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Measure each step as the arrival that the changed buffers moved
    foreach index $changed {
      lassign [dict get $before $index] count arrival
      set members [lindex [lindex $buffers $index] 1]
      set moved [expr {[group_arrival $members $arrival_property] - $arrival}]
      set added [expr {[dict get $counts $index] - $count}]
      dict set steps $index [expr {max(5.0, $moved / $added)}]
    }
  }

  # Report
  for {set index 0} {$index < [llength $buffers]} {incr index} {
    lassign [lindex $buffers $index] buffer members
    set names [lmap pin $members {[$pin getInst] getName}]
    set error [expr {[group_arrival $members $arrival_property] - $target}]
    puts [format "cts: %s behind %d chain buffers for %s, %+.1f ps off a %.0f ps lead" [$buffer getName] \
      [dict get $counts $index] [join $names ", "] $error $lead]
  }
}
tune_macro_buffers

# Group the registers of each clock by the gate above them
set gate_pins {}
set gate_clock {}
set ungated_pins {}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set gate [clock_gate $iterm]
    if {$gate eq ""} {
      dict lappend ungated_pins $clock $pin
    } else {
      dict lappend gate_pins $gate $pin
      dict set gate_clock $gate $clock
    }
  }
}

# Delay each early gated group onto the ungated registers of its clock
# The tree builder balances the gated branches against the ungated ones
# coarsely, and the scan chains cross between groups, so every few ps of
# spread costs hold buffers. Buffers ahead of the gate's clock pin move the
# whole group, and a round measures each gate's step for the next.
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set chains {}
set steps {}
set balance_buffers 0
set balance_names 0
proc balance_groups {} {
  global gate_pins gate_clock ungated_pins targets chains steps balance_buffers balance_names \
    buffer_master block arrival_property
  set targets {}
  foreach clock [dict keys $ungated_pins] {
    dict set targets $clock [mean_arrival [dict get $ungated_pins $clock] $arrival_property]
  }
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set changed 0
    dict for {gate pins} $gate_pins {
      set clock [dict get $gate_clock $gate]
      if {![dict exists $targets $clock]} {
        continue
      }
      set shift [expr {[dict get $targets $clock] - [mean_arrival $pins $arrival_property]}]
      set chain [expr {[dict exists $chains $gate] ? [dict get $chains $gate] : {}}]
      set pin [$gate findITerm CLK]

      # Take the last buffer out of a group that went late
      if {$shift < -$::env(CLOCK_GROUP_TOLERANCE) && [llength $chain]} {
        set buffer [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        set net [$pin getNet]
        set upstream [[$buffer findITerm A] getNet]
        $pin disconnect
        $pin connect $upstream
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr balance_buffers -1
        dict set chains $gate $chain
        incr changed
        continue
      }
      if {$shift <= $::env(CLOCK_GROUP_TOLERANCE)} {
        continue
      }

      # Add the buffers that the measured step calls for, one in the first round
      set count 1
      if {[dict exists $steps $gate]} {
        set count [expr {max(1, int(round($shift / [dict get $steps $gate])))}]
      }
      lassign [$gate getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name clock_balance_[incr balance_names]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set upstream [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $upstream
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        incr balance_buffers
      }
      dict set chains $gate $chain
      dict set steps $gate [list $shift $count]
      incr changed
    }
    if {!$changed} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Measure each step as the shift that its buffers gave
    dict for {gate entry} $steps {
      if {[llength $entry] != 2} {
        continue
      }
      lassign $entry shift count
      set clock [dict get $gate_clock $gate]
      set left [expr {[dict get $targets $clock] - [mean_arrival [dict get $gate_pins $gate] $arrival_property]}]
      dict set steps $gate [expr {max(1.0, ($shift - $left) / $count)}]
    }
    puts "cts: balance round $round, $balance_buffers buffers ahead of the gates"
  }
}
balance_groups

# Report the groups after balancing
proc report_groups {} {
  global targets ungated_pins gate_pins gate_clock chains arrival_property
  foreach clock [dict keys $targets] {
    puts [format "cts: %s ungated registers at %.1f ps, %d of them" $clock [dict get $targets $clock] \
      [llength [dict get $ungated_pins $clock]]]
  }
  dict for {gate pins} $gate_pins {
    set clock [dict get $gate_clock $gate]
    set chain [expr {[dict exists $chains $gate] ? [dict get $chains $gate] : {}}]
    puts [format "cts: %-45s %4d registers %+6.1f ps off, %d buffers" [$gate getName] [llength $pins] \
      [expr {[mean_arrival $pins $arrival_property] - [dict get $targets $clock]}] [llength $chain]]
  }
}
report_groups

# Find the registers on port paths
# The ports that case analysis holds start no path, so they add none. Clock
# gates end paths too, and are left out.
set clock_of_pin {}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_of_pin [get_full_name $pin] $clock
  }
}
set port_pins {}
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {[llength $clock_pin] && [dict exists $clock_of_pin [get_full_name $clock_pin]]} {
        dict set port_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [dict exists $clock_of_pin [get_full_name $pin]]} {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
}
puts "cts: [dict size $port_pins] registers on port paths"

# Group the ungated port registers by the leaf buffer that drives them
proc leaf_groups {port_pins} {
  set leaves {}
  dict for {name pin} $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[clock_gate $iterm] ne ""} {
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        dict lappend leaves [$candidate getInst] $pin
      }
    }
  }
  return $leaves
}

# Mean arrival of the registers of each clock at both corners
proc corner_means {} {
  set means {}
  foreach clock {clk hclk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    dict set means $clock slow [mean_arrival $pins arrival_max_rise]
    dict set means $clock fast [mean_arrival $pins arrival_min_rise]
  }
  return $means
}

# Trim the leaves of the ungated port registers
# Sign-off holds every register on a port path near its clock's mean arrival
# at every corner. The ungated registers hang on one tree that spans the die,
# and its leaves near the root come out up to 60 ps early at the slow corner,
# so each early leaf gets buffers ahead of it. Late leaves are left alone,
# since feeding them from higher nets loaded those nets and made their other
# leaves later still.
set trim_buffers 0
set trim_names 0
proc trim_port_leaves {} {
  global port_pins clock_of_pin trim_buffers trim_names buffer_master block
  set tolerance 20.0
  for {set round 0} {$round < 4} {incr round} {
    set means [corner_means]
    set moved 0
    set worst 0.0
    dict for {leaf pins} [leaf_groups $port_pins] {
      set clock [dict get $clock_of_pin [get_full_name [lindex $pins 0]]]
      set slow [expr {[mean_arrival $pins arrival_max_rise] - [dict get $means $clock slow]}]
      set fast [expr {[mean_arrival $pins arrival_min_rise] - [dict get $means $clock fast]}]
      set worst [expr {max($worst, abs($slow), abs($fast))}]
      set input [$leaf findITerm A]
      set upstream [$input getNet]
      if {$slow < -$tolerance && $fast < $tolerance / 2} {
        set name clock_trim_[incr trim_names]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $input connect $net
        lassign [$leaf getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr trim_buffers
        incr moved
      }
    }
    puts [format "cts: trim round %d, %d leaves moved, worst leaf %.1f ps off" $round $moved $worst]
    if {!$moved} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $trim_buffers buffers ahead of port register leaves"
}
trim_port_leaves

# Tune the macro chains again on the balanced tree
# The group balance moves the mean register arrival later by tens of ps, which
# leaves the macros that much further ahead of it. The chains load only the
# port's net, so their new lengths leave the balanced trees as they are.
tune_macro_buffers

# Report the spread of the port registers
set means [corner_means]
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set offsets {}
  dict for {name pin} $port_pins {
    lappend offsets [expr {[get_property $pin $property] - [dict get $means [dict get $clock_of_pin $name] $corner]}]
  }
  puts [format "cts: %s port registers from %+.1f to %+.1f ps of their clock's mean" $corner \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Time against the built tree
# The SDC counts the port budgets from a register near the mean arrival, which
# it finds only once the tree is built and its wires are estimated.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Report the tree before repair
foreach corner {slow fast} {
  puts [format "cts: %s mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -setup
report_clock_skew -hold

# Keep repair off the clock tree
# Setup repair would otherwise swap tree buffers to SLVT. Every buffer and
# dummy load between a clock port and the registers is marked. The gates are
# left free, since a marked gate stops the buffering of its enable, and the
# settings bar every other gate cell anyway.
set tree_cells {}
set pending [list $clock_net [[$block findBTerm hclk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set register [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    if {![$iterm isInputSignal] || [$master isBlock] || $register || [dict exists $tree_cells [$inst getName]]} {
      continue
    }
    dict set tree_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set marked 0
foreach inst [dict values $tree_cells] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
puts "cts: $marked clock tree cells kept from repair"

# Repair setup
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_MAX_PASSES) -verbose

# Hold the SLVT share to its limit
# Repair swaps to SLVT freely, so the SLVT cells with the most slack go back to
# LVT until the share is at the limit.
set cell_count 0
set slvt {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_[A-Z]+$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cell_count
  if {![string match $::env(SLVT_CELLS) $master]} {
    continue
  }
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  lappend slvt [list $slack $cell $master]
}
set allowed [expr {int(floor($cell_count * $::env(SLVT_MAX_PCT) / 100.0))}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $slvt] {
  if {[llength $slvt] - $swapped <= $allowed} {
    break
  }
  lassign $entry slack cell master
  replace_cell $cell [regsub {_SL$} $master {_L}]
  incr swapped
}
puts [format "cts: %d of %d cells SLVT after repair, %d swapped back to LVT, %.1f%% left" \
  [llength $slvt] $cell_count $swapped [expr {100.0 * ([llength $slvt] - $swapped) / $cell_count}]]

# Repair hold with a margin
# The scan inputs keep their hold checks under the functional constraints, so
# the chains are repaired here too. SLVT is barred, since hold buffers are
# meant to be slow.
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose} message]} {
  puts "cts: hold repair stopped: $message"
}
unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
set_dont_use $::env(DONT_USE_CELLS)

# Legalize and tie the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

# Route the clock at double spacing
# The width tables of M5 and M6 admit no width between the minimum and five
# times it, so doubled wires broke the table by the thousand and the router
# never removed them. The clock keeps the minimum width and twice the spacing.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $::env(CTS_NDR_LAYERS) {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_spaced -width $widths -spacing $spacings
assign_ndr -ndr clock_spaced -all_clocks
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts "cts: $ruled clock nets on the rule, width $widths, spacing $spacings um"

# Report
set reports $::env(ROUTE_BUILD)/reports
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  puts [format "cts: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
write_db $::env(ROUTE_BUILD)/4_cts.odb
