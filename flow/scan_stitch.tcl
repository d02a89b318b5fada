# Scan chain stitching

read_db $::env(FLOW_BUILD)/3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Follow a clock net back through buffers and clock gates to its port
# An inverter stops the search, since a flop on the other edge must not join a chain.
proc clock_port {net} {
  global clock_of_net
  set start $net
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[info exists clock_of_net($net)]} {
      return [set clock_of_net($start) $clock_of_net($net)]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [set clock_of_net($start) [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [set clock_of_net($start) ""]
}

# Sort the scan flops by clock
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 40 "[$inst getName] is not clocked by clk or hclk through buffers and clock gates"
  }
  dict lappend flops $clock $inst
}
puts "scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops hclk]] on hclk"

# A flop whose data comes from a flop of the other clock is the first stage of a crossing
# A cone too large to search counts as one.
proc crosses {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  set visited {}
  set budget 4000
  while {[llength $nets] && [incr budget -1] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^SDFH} [$master getName]]} {
        if {[clock_port [[$driver findITerm CLK] getNet]] ne $clock} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [expr {$budget <= 0}]
}

# Order the flops along rows of the core, alternating direction
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Find the clock gate above a flop, or none
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order the clk flops gate by gate
# A shift path between two gated groups crosses the unshared part of their
# clock paths and needs hold buffers, so each group is threaded whole. The
# groups follow each other by the serpentine position of their centres.
proc gate_ordered {insts band} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set row [expr {($sum_y / [llength $members]) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$centre_x : $centre_x}] $gate]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]] $band]
  }
  puts "scan: [dict size $groups] clock groups threaded one after another"
  return $ordered
}
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set clk_flops [gate_ordered [dict get $flops clk] $band]

# Split the clk flops into seven chains and keep hclk as the eighth
set clk_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [list clk [lrange $clk_flops $first $last]]
}
lappend chains [list hclk [gate_ordered [dict get $flops hclk] $band]]

# Start and end every chain on an ungated flop, and end none on a crossing
# The first flop takes scan_in and the last drives scan_out, so both are port
# registers, and port registers stay on ungated branches of the tree. A chain
# swaps a wrong first or last flop with the nearest fitting flop inside a
# chain of the same clock, which keeps every chain's length.
set ends {}
foreach entry $chains {
  dict set ends [[lindex [lindex $entry 1] 0] getName] 1
  dict set ends [[lindex [lindex $entry 1] end] getName] 1
}
set candidates {}
set index 0
foreach entry $chains {
  lassign $entry clock members
  set position 0
  foreach inst $members {
    if {![dict exists $ends [$inst getName]] && [clock_gate_of $inst] eq ""} {
      dict lappend candidates $clock [list $index $position $inst]
    }
    incr position
  }
  incr index
}
proc swap_in {index slot check} {
  upvar chains chains candidates candidates
  lassign [lindex $chains $index] clock members
  set flop [lindex $members $slot]
  lassign [$flop getLocation] flop_x flop_y
  set keyed {}
  foreach candidate [expr {[dict exists $candidates $clock] ? [dict get $candidates $clock] : {}}] {
    lassign [[lindex $candidate 2] getLocation] x y
    lappend keyed [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $candidate]
  }
  set chosen {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set candidate [lindex $entry 1]
    if {!$check || ![crosses [lindex $candidate 2] $clock]} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 41 "no fitting ungated $clock flop is left for chain $index"
  }
  lassign $chosen other position safe
  set remaining {}
  foreach candidate [dict get $candidates $clock] {
    if {[lindex $candidate 2] ne $safe} {
      lappend remaining $candidate
    }
  }
  dict set candidates $clock $remaining
  lset chains $index 1 $slot $safe
  lset chains $other 1 $position $flop
  puts "scan: chain $index [expr {$slot eq "end" ? "ends" : "starts"}] on [$safe getName] in place of [$flop getName]"
}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] clock members
  if {[clock_gate_of [lindex $members 0]] ne ""} {
    swap_in $index 0 0
  }
  set last [lindex [lindex $chains $index 1] end]
  if {[clock_gate_of $last] ne "" || [crosses $last $clock]} {
    swap_in $index end 1
  }
}

# Add a buffer at a scan port
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
proc port_buffer {name port_net} {
  upvar block block buffer_master buffer_master core core
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin [lindex [[lindex [[$block findBTerm [$port_net getName]] getBPins] 0] getBoxes] 0]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Output net of a flop, made if it has none
proc output_net {inst} {
  upvar block block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove a constant driver left without loads
proc remove_if_unloaded {net} {
  upvar block block
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_if_unloaded $upstream
  }
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $report "# chain clock length, then its flops from scan_in to scan_out, named as in the database"
set chain 0
foreach entry $chains {
  lassign $entry clock members

  # Feed the first flop from scan_in through a buffer
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[llength [$in_net getITerms]]} {
    utl::error FLW 42 "scan_in\[$chain\] already drives a pin"
  }
  set buffer [port_buffer scan_in_buffer_$chain $in_net]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  # Link the flops
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # Drive scan_out from the last flop through a buffer, reusing the one that held it low
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set driver_master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
  if {[regexp {^BUF} $driver_master]} {
    set buffer $driver
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    remove_if_unloaded $old_net
  } elseif {$driver eq "NULL" || [regexp {^TIE} $driver_master]} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    set buffer [port_buffer scan_out_buffer_$chain $out_net]
    [$buffer findITerm Y] connect $out_net
  } else {
    utl::error FLW 43 "scan_out\[$chain\] is driven by a $driver_master, not by a constant"
  }
  [$buffer findITerm A] connect $previous

  puts $report "chain $chain $clock [llength $members]"
  foreach inst $members {
    puts $report [$inst getName]
  }
  puts "chain $chain on $clock: [llength $members] flops, ends on [[lindex $members end] getName]"
  incr chain
}
close $report

write_db $::env(FLOW_BUILD)/3_2_scan_stitch.odb
