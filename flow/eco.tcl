# Timing ECO

# Read the final design at both corners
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
read_db $::env(ROUTE_BUILD)/6_final.odb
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
source flow/clock_slew.tcl
set reports $::env(ROUTE_BUILD)/reports

# Guides for the nets that the edits change
# The global router works incrementally from here to the end of the edits:
# each net that an edit makes or changes gets guides, and every other net
# keeps those that its wires were routed in, which the ECO's route then
# follows (flow/eco_finish.tcl). A whole route on new guides moved the wires
# that the repair had been judged on (clean-2's first ECO: -65.5 to -131.4
# ps). On clean-2's 6_final a probe guided a new net in 11 s and left an
# untouched net's guides as they were.
if {![grt::have_routes]} {
  utl::error FLW 175 "eco: the routed database holds no global routes"
}
global_route -start_incremental

# Time on the final extraction
# Repair estimates each net that it changes from the placement, with the
# wire values above, only once an estimate has set the source; without one a
# changed net had no wire at all, which made route-3's ECO report -15.1 ps
# where the extraction gave -83.3. The extraction then replaces the estimate
# on every net that it holds.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTE_BUILD)/6_final.spef
}
# Edits made in the database leave the estimator with nets to estimate again,
# and the next repair then stops with EST-0104 (a run of this stage on
# route-3's database stopped so at repair_design, after the slew sizing
# below). Each repair after such edits first estimates again and reads the
# extraction back over the estimate.
proc refresh_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUTE_BUILD)/6_final.spef
  }
}
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s, func setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    puts [format "eco: %s %s, shift hold %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  read_sdc $::env(FUNC_SDC)
}
read_sdc $::env(FUNC_SDC)
report_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical_before.rpt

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

# Size up the drivers of pins that miss slew on the extraction
# On route-3, repair_design in the ECO reported 40 slew violations and put in
# 19 buffers, while the extraction had 168 pins over the 320 ps limit, most of
# them at the ends of long detoured wires, and repair leaves flops and the
# tree's buffers alone. So first each driver of a pin that is over the limit
# on the extracted wires takes the next larger size of its own family (a flop
# or a tree buffer too), for up to ECO_SLEW_ROUNDS rounds, before the setup
# and hold repair, which take up the delays that this moves. A driver with no
# larger size, or a wire too long for any, is left to repair_design.
proc slew_violators {} {
  global reports
  report_check_types -max_slew -violators > $reports/7_eco_slew.rpt
  set handle [open $reports/7_eco_slew.rpt]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 143 "eco: the slew report names $name, which is not a pin of the design"
      }
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 144 "eco: unparsed line in the slew report: $line"
    }
  }
  return $pins
}
set slew_sized 0
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
  set violators [slew_violators]
  set drivers {}
  foreach pin $violators {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm ne "NULL" && $iterm ne ""} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set larger [next_size $master]
    if {$larger eq ""} {
      continue
    }
    # The tree stage marks its buffers, which bars a swap
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $larger]} {
      utl::error FLW 145 "eco: $name could not take [$larger getName] in place of [$master getName]"
    }
    $inst setDoNotTouch $kept
    incr sized
  }
  puts "eco: slew round $round, [llength $violators] pins over the limit on the extraction, $sized drivers sized up"
  incr slew_sized $sized
  if {!$sized} {
    break
  }
}
puts "eco: [llength [slew_violators]] pins over the slew limit on the extraction after $slew_sized sizings"

# Split the long wires that miss slew
# The pins still over the limit on route-3's ECO sat at the far ends of long
# wires whose drivers were sized up already (BUFx5 to BUFx24). At the fast
# corner more pins missed than at the slow one, since the wire's delay hardly
# changes with the corner while the loads' pin capacitance is larger there. A
# repeater halfway between the driver and the far loads takes those loads off
# the driver's wire, and its input sees half the wire.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
refresh_parasitics
proc pin_location {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
    set box [$bterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc slew_pins {corner} {
  global reports
  report_check_types -max_slew -violators -corner $corner > $reports/7_eco_slew_$corner.rpt
  set handle [open $reports/7_eco_slew_$corner.rpt]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 163 "eco: unparsed line in the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}
set violating {}
foreach corner {slow fast} {
  foreach name [slew_pins $corner] {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend violating $net $pin
  }
}
set repeaters 0
set clock_nets 0
dict for {net_name pins} $violating {
  set net [get_nets $net_name]
  # A clock net over the limit is left alone: its loads are the tree's own
  # buffers, which are do-not-touch, and insert_buffer stopped the stage on
  # one with RSZ-3006 on clean-2's first ECO, which was routed again whole.
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    incr clock_nets
    puts "eco: $net_name is a clock net over the slew limit, left to the tree"
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::error FLW 164 "eco: net $net_name has [llength $driver] drivers"
  }
  lassign [pin_location $driver] dx dy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_location $load] lx ly
    set to_driver [expr {abs($lx - $dx) + abs($ly - $dy)}]
    set near_violator 0
    foreach pin $pins {
      lassign [pin_location $pin] px py
      if {abs($lx - $px) + abs($ly - $py) < $to_driver} {
        set near_violator 1
      }
    }
    if {$near_violator || [lsearch -exact $pins $load] >= 0} {
      lappend far [get_full_name $load]
      set sum_x [expr {$sum_x + $lx}]
      set sum_y [expr {$sum_y + $ly}]
    }
  }
  set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $::env(ECO_REPEATER) -net $net -load_pins [get_pins $far] -location [list $x $y] \
    -buffer_name eco_repeater -net_name eco_repeater_net
  incr repeaters
  set repeater NULL
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $far 0]]] -filter "direction==output"] {
    set repeater [[sta::sta_to_db_pin $pin] getInst]
  }
  if {$repeater eq "NULL" || [[$repeater getMaster] getName] ne $::env(ECO_REPEATER)} {
    utl::error FLW 166 "eco: the repeater on $net_name was not made"
  }
  # Check where it went, since the estimate follows the cell's place
  lassign [$repeater getLocation] rx ry
  if {abs($rx / double($dbu) - $x) > 2.0 || abs($ry / double($dbu) - $y) > 2.0} {
    utl::error FLW 168 [format "eco: the repeater on %s is at (%.1f, %.1f), not (%.1f, %.1f)" $net_name \
      [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}] $x $y]
  }
  puts [format "eco: %s, %d of its loads behind a repeater at (%.1f, %.1f)" $net_name [llength $far] $x $y]
}
puts "eco: $repeaters repeaters on nets over the slew limit, $clock_nets clock nets over it left alone"

# Launch the lanes' operands earlier
# The lane's first-stage compare (capture.beat_coefficients into
# lanes[0].lane_unit.held_highest) missed setup by 58.0 ps on route-3-eco,
# about 25 levels of SLVT logic with its launch clock 74 ps behind the capture
# clock: the beat gate sits at the end of a chain of balancing buffers. The
# paths into the beat registers had 183.7 ps of setup and the gate's enable
# 499.8 ps. On route-3-eco's extraction with the placement estimate, four
# levels up took the compare from -58.0 to +20.4 ps and the paths into the
# beat registers to 115.5 ps, and left 115 hold endpoints at the fast corner
# down to -29.8 ps for the hold repair below (runs/Routing). The gate's
# clock pin now moves up only as many buffers of its chain, at most
# ECO_EARLY_LEVELS, as the paths that its registers launch miss setup by
# plus 5 ps, while the paths into them keep 5 ps; buffers left without a
# load go.
set gate_name $::env(ECO_EARLY_GATE)
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  utl::error FLW 169 "eco: no instance $gate_name"
}
proc gated_registers {gate} {
  # The registers below a clock gate, through its buffers
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[$inst getName] eq [$gate getName]} {
        lappend registers [$pin instance]
        break
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $registers
}
proc worst_setup {args} {
  set worst 1e30
  foreach path [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set registers [gated_registers $gate]
if {![llength $registers]} {
  utl::error FLW 171 "eco: no register below $gate_name"
}
set launched [worst_setup -from $registers]
set captured [worst_setup -to $registers]
set gate_clock [$gate findITerm CLK]
set clock_net [$gate_clock getNet]
set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
set passed {}
set gain 0.0
while {$launched + $gain < 5.0 && [llength $passed] < $::env(ECO_EARLY_LEVELS)} {
  set driver [$clock_net getFirstOutput]
  # Stop at the tree's root or a clock gate, which a new tree may put nearer
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCoreAutoPlaceable]
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set buffer [$driver getInst]
  set next_gain [expr {$gate_arrival - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  if {$captured - $next_gain < 5.0} {
    break
  }
  lappend passed $buffer
  set gain $next_gain
  set clock_net [[$buffer findITerm A] getNet]
}
if {[llength $passed]} {
  disconnect_pin [[$gate_clock getNet] getName] $gate_name/CLK
  connect_pin [$clock_net getName] $gate_name/CLK
}
set removed {}
foreach buffer $passed {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    lappend removed [$buffer getName]
    set output_name [$output getName]
    $buffer setDoNotTouch 0
    delete_instance [$buffer getName]
    delete_net $output_name
  }
}
puts [format "eco: %s (%d registers) launches at %.1f ps and captures at %.1f ps of setup: %d levels up (%.1f ps) from %s; removed %s" \
  $gate_name [llength $registers] $launched $captured [llength $passed] $gain [$clock_net getName] $removed]

# Repair slew and capacitance, then setup
refresh_parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
report_slack "after slew repair, estimated"
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_MAX_PASSES) -verbose
report_slack "after setup repair, estimated"

# Skew the clocks of registers that miss setup
# Two paths missed setup after every repair: the lane's first-stage adder from
# the beat registers, and wr_ready into control.committed. After setup repair,
# each clock gate, and each leaf of the ungated tree, whose registers still
# miss setup at their inputs while the paths that they launch have slack to
# give gets buffers ahead of its clock pin: the delay closes the miss and
# leaves the launched paths 5 ps. A branch buffer that drives registers
# beside its leaves is left alone, since a delay there moves the whole branch.
# A leaf that drives port registers stays within ECO_SKEW_PORT_LIMIT ps of
# the mean arrival at the slow corner. Hold
# repair below takes up the hold slack that the delay costs on paths into the
# group. New nets carry no extracted parasitics until the final extraction.
proc clock_driver_unit {iterm} {
  # The clock gate above a register, or the leaf buffer of an ungated one
  set net [$iterm getNet]
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list leaf $leaf]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list gate $driver]
    }
    if {$leaf eq ""} {
      set leaf $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
proc drives_tree {driver} {
  # Whether a tree buffer drives other tree buffers as well as registers
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
proc pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set units {}
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend register_pins $pin
  set unit [clock_driver_unit $iterm]
  if {[llength $unit] == 2 && [lindex $unit 1] ne ""} {
    dict lappend units [lindex $unit 1] $pin
  }
}
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set slow_mean [expr {$total / [llength $register_pins]}]
set port_registers {}
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}
set skew_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set clock_rule [$block findNonDefaultRule clock_spaced]
set skew_names 0
set skew_buffers 0
set step $::env(ECO_SKEW_STEP)
dict for {driver pins} $units {
  if {[drives_tree $driver]} {
    continue
  }
  set inputs {}
  set outputs {}
  set late 0.0
  set ports 0
  foreach pin $pins {
    set cell [get_cells [get_full_name [$pin instance]]]
    foreach data [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_full_name $data] ne [get_full_name $pin]} {
        lappend inputs $data
      }
    }
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction==output"]
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      incr ports
      set late [expr {max($late, [get_property $pin arrival_max_rise] - $slow_mean)}]
    }
  }
  set in_slack [pin_slack $inputs]
  set out_slack [pin_slack $outputs]
  if {$in_slack >= 0 || $out_slack >= 1e29} {
    continue
  }
  set delay [expr {min(-$in_slack + 5.0, $out_slack - 5.0)}]
  if {$ports} {
    set delay [expr {min($delay, $::env(ECO_SKEW_PORT_LIMIT) - $late)}]
  }
  set count [expr {int(floor($delay / $step))}]
  if {$count < 1} {
    puts [format "eco: %s misses setup by %.1f ps, with %.1f ps on the paths that it launches: not skewed" \
      [$driver getName] [expr {-$in_slack}] $out_slack]
    continue
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set pin [$driver findITerm CLK]
  } else {
    set pin [$driver findITerm A]
  }
  # The tree stage marked its buffers, which bars editing their pins
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name eco_skew_[incr skew_names]
    set buffer [odb::dbInst_create $block $skew_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$clock_rule ne "NULL"} {
      $net setNonDefaultRule $clock_rule
    }
    set upstream [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr skew_buffers
  }
  $driver setDoNotTouch $kept
  puts [format "eco: %s (%d registers, %d on ports) misses setup by %.1f ps with %.1f ps launched: %d buffers ahead" \
    [$driver getName] [llength $pins] $ports [expr {-$in_slack}] $out_slack $count]
}
puts "eco: $skew_buffers buffers skew the clocks of registers that miss setup"

# Trim the early leaves of the port registers
# The tree stage trims the leaves on wires estimated from the placement. On
# the extracted wires a leaf of port registers more than ECO_TRIM_EARLY ps
# early of the mean at the slow corner, and not late at the fast one, gets a
# buffer ahead of it, as at the tree stage.
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [get_property $pin arrival_min_rise]}]
}
set fast_mean [expr {$total / [llength $register_pins]}]
set trimmed 0
dict for {driver pins} $units {
  if {[string match ICG* [[$driver getMaster] getName]] || [drives_tree $driver]} {
    continue
  }
  set ports {}
  foreach pin $pins {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend ports $pin
    }
  }
  if {![llength $ports]} {
    continue
  }
  set slow 0.0
  set fast 0.0
  foreach pin $ports {
    set slow [expr {$slow + [get_property $pin arrival_max_rise] - $slow_mean}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise] - $fast_mean}]
  }
  set slow [expr {$slow / [llength $ports]}]
  set fast [expr {$fast / [llength $ports]}]
  if {$slow >= -$::env(ECO_TRIM_EARLY) || $fast >= $::env(ECO_TRIM_EARLY) / 2.0} {
    continue
  }
  set pin [$driver findITerm A]
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set name eco_skew_[incr skew_names]
  set buffer [odb::dbInst_create $block $skew_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$clock_rule ne "NULL"} {
    $net setNonDefaultRule $clock_rule
  }
  set upstream [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $driver setDoNotTouch $kept
  incr trimmed
  puts [format "eco: %s, %d port registers %+.1f ps slow and %+.1f ps fast of the mean: 1 buffer ahead" \
    [$driver getName] [llength $ports] $slow $fast]
}
puts "eco: $trimmed early port register leaves trimmed"

# Give register clock pins with a slow edge a leaf, a buffer of their own or
# a stronger driver (flow/clock_slew.tcl)
clock_slew_rounds eco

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
puts [format "eco: %d of %d cells SLVT after repair, %d swapped back to LVT, %.1f%% left" \
  [llength $slvt] $cell_count $swapped [expr {100.0 * ([llength $slvt] - $swapped) / $cell_count}]]

# Repair func hold with the route's margin
# Route-3's first ECO put in 3,014 BUFx2 for 1,332 hold endpoints, each of
# which needed new wires around it. The delay cells (HOLD_CELLS) give more
# delay for each cell, and are free for hold repair alone: with them a run of
# this stage on route-3's database put in 748 for 1,320 endpoints. The route
# of the changed nets took 5.7 ps off func hold at FF on clean-4's first ECO
# (+5.0 to -0.7 ps), so the repair works to ECO_HOLD_MARGIN.
refresh_parasitics
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose} message]} {
  puts "eco: func hold repair stopped: $message"
}
unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the scan enable port and delay it for hold in shift
# The port drove the root buffer of its tree and thirteen flops of the
# counters directly, with no buffer at the port, and its zero minimum input
# delay in shift reached their SE pins before the clock: hold missed by up to
# 258 ps at SS on route-3's extraction. The func constraints hold scan_en at
# 0, so its shift budget is set here as the shift constraints set it (zero
# at the mean clock arrival of each clock), and links are added at the port
# until every path from scan_en meets hold with ECO_SCAN_ENABLE_MARGIN ps at
# both corners. The first link drives the old loads; each later one goes
# between the port and the link before it. The new nets have no extracted
# parasitics yet, which the margin covers.
proc scan_enable_hold {} {
  set worst 1e30
  foreach corner {slow fast} {
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner \
        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
  }
  if {$worst >= 1e29} {
    utl::error FLW 146 "eco: no path from scan_en to time hold on"
  }
  return $worst
}
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay [get_ports scan_en]
set port [$block findBTerm scan_en]
set port_box [$port getBBox]
set core [$block getCoreArea]
set link_x [expr {max([$core xMin], min([$core xMax] - 2000, [$port_box xMin]))}]
set link_y [expr {max([$core yMin], min([$core yMax] - 2000, [$port_box yMin]))}]
set before [scan_enable_hold]
set links 0
while {[set hold [scan_enable_hold]] < $::env(ECO_SCAN_ENABLE_MARGIN)} {
  if {$links >= $::env(ECO_SCAN_ENABLE_LINKS)} {
    utl::error FLW 147 [format "eco: scan_en hold %.1f ps after %d links" $hold $links]
  }
  set cell [expr {$links ? $::env(ECO_SCAN_ENABLE_LINK) : $::env(ECO_SCAN_ENABLE_DRIVER)}]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 149 "eco: no cell $cell for the scan_en links"
  }
  set name scan_en_link_[incr links]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $link_x $link_y
  $buffer setPlacementStatus PLACED
}
puts [format "eco: scan_en hold %.1f ps in shift before, %.1f ps after %d links at the port" $before $hold $links]
# OpenSTA can't unset a delay with a reference pin; the case analysis that the
# func constraints set again stops every path from scan_en, which is checked.
read_sdc $::env(FUNC_SDC)
if {[llength [find_timing_paths -from [get_ports scan_en] -path_delay min_max]]} {
  utl::error FLW 148 "eco: paths from scan_en are still timed after the func constraints are read again"
}

# Repair shift hold where func setup allows
# The shift constraints give the functional inputs a minimum delay of 0 ps
# where the func constraints give 20 or 100 ps, and time the scan paths that
# the func constraints stop at scan_en. On clean-10 a repair under the shift
# constraints alone, whose 10 ns period leaves every path ample setup, put 84
# of its 85 delay cells on input port nets, ahead of the port buffers, as the
# repair takes the first driver on a path that setup allows; the one on
# wr_ready (HB4xp67, 107.6 ps at SS) took func setup from +10.3 to -85.7 ps.
# So the first repair runs under the func constraints with the shift mode's
# hold terms added: scan_en left free, and the functional inputs' minimum
# delays at 0 ps. Its hold checks then hold those of both modes, but for the
# output loads, and the repair keeps func setup as it refuses any cell that
# costs setup below 0 ps. On clean-10's 6_final (trial eco-hold-1) it put in
# 100 delay cells for 120 endpoints, none on wr_ready, and its estimate read
# func setup +0.5 ps and shift hold +9.9 ps at FF (setup_ready, whose nets
# are do-not-touch); the shift repair below then found that one endpoint.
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
    utl::error FLW 178 "eco: $::env(FUNC_SDC) gave $cases scan_en cases and $minimums functional input minimums, not 1 and 4"
  }
  set handle [open $path w]
  puts $handle "# $::env(FUNC_SDC) with scan_en free and the functional inputs' minimum"
  puts $handle "# delays at 0 ps, written by flow/eco.tcl for its hold repair"
  puts $handle [join $lines "\n"]
  close $handle
}
hold_sdc $reports/7_eco_hold.sdc
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
read_sdc $reports/7_eco_hold.sdc
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose} message]} {
  puts "eco: hold repair under func setup stopped: $message"
}
read_sdc $::env(FUNC_SDC)
report_slack "after hold repair under func setup, estimated"

# Repair the shift hold that is left
# The shift constraints are read over the func ones, which they replace but
# for the case analysis on scan_en, which the shift mode leaves free. Clean-4
# left shift hold at -11.5 ps after a first ECO without this repair, which a
# second routed ECO then took to +2.0 ps. This repair sees no func setup, so
# the input port nets are held for it, and its cells go behind the port
# buffers, on the branches that miss.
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
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose} message]} {
  puts "eco: shift hold repair stopped: $message"
}
foreach net $held {
  $net setDoNotTouch 0
}
puts "eco: [llength $held] input port nets held during the shift hold repair"
read_sdc $::env(FUNC_SDC)
unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
set_dont_use $::env(DONT_USE_CELLS)
report_slack "after hold repair, estimated"

# Legalize the new and resized cells alone
# A cell swapped to another threshold keeps its footprint and is locked too.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {}
}
# Every cell that the repair left as it was is locked, so that the legalizer
# moves only the changed ones and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [footprint [lindex [dict get $cells $name] 0]] eq
      [footprint [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
# A cell swapped in place to another threshold keeps its pins, since the
# flavors of a cell differ only in the threshold layers, and so do its nets.
set touched {}
set free_boxes {}
set swapped 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round($::env(ECO_ROUTE_CELL_MARGIN) * $dbu)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]} {
    lassign [dict get $cells $name] master location orient
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]
        && $orient eq [$inst getOrient]} {
      incr swapped
      continue
    }
  }
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]} {
    set box [$inst getBBox]
    lappend free_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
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
puts "eco: [llength $free_boxes] cells new, moved or resized, $swapped swapped in place, [dict size $touched] nets changed, $cleared of them lose their wires"

# Hand the changed placement to the route
# The router routes the unwired nets in its incremental mode
# (flow/eco_finish.tcl), once for each attempt, in a session of its own,
# since the router keeps its own copy of the design between calls in one
# session. The boxes of the changed cells are written for the records.
set handle [open $::env(ROUTE_BUILD)/7_eco_free.txt w]
foreach box $free_boxes {
  puts $handle $box
}
close $handle
# The incremental route may leave gcell edges over capacity: on clean-16's
# 6_final, the ECO's 3,198 cells (about the 3,300 of clean-11 and clean-15,
# which left none) made the router stop with GRT-0116 and write no report.
# It now goes on and writes the congested edges to the report, and the
# detailed route settles them by detours: the ECO's route must end with no
# marker (flow/eco_finish.tcl), and sign-off's routing check judges the
# final layout. The count and the sum of the overflow are printed, or that
# the router wrote no report.
file delete -force $reports/7_eco_congestion_eco.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco_congestion_eco.rpt
set congested 0
set overflow 0
if {[file exists $reports/7_eco_congestion_eco.rpt]} {
  set handle [open $reports/7_eco_congestion_eco.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {overflow:([0-9]+)} $line -> amount]} {
      incr congested
      incr overflow $amount
    }
  }
  close $handle
  puts "eco: incremental global route left $congested congested gcell edges, $overflow tracks over capacity in all"
} else {
  puts "eco: incremental global route wrote no congestion report"
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 177 "eco: $unguided nets are left without guides after the incremental global route"
}
write_db $::env(ROUTE_BUILD)/7_eco_placed.odb
