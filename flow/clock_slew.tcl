# Register clock pins with a slow edge, for both ECOs
# The clocks check holds register clock pins to 60 ps at the typical corner.
# On route-3 the one pin over (input_stage.coefficients[65]_reg/CLK, 64.3 ps
# at typical, 72.8 ps at the slow corner) hung on a branch net with eleven
# leaf buffers, 31 um from the branch buffer. On clean-3 the one pin over,
# fabric.clear_crossing.clear_size_word[0]_reg/CLK, lay 75 um from the
# BUFx24 that drives its leaf net, whose other 13 loads lie within 20 um of
# it: the first ECO sized that driver up twice and left the pin at 59.9 ps at
# the slow corner (56.3 at typical), and the second ECO's route took it to
# 68.0 (64.4 at typical), with no clock round in that ECO to see it.
#
# A register clock pin over ECO_CLOCK_SLEW ps at the slow corner moves to the
# nearest leaf buffer of its net when the net drives one within
# ECO_CLOCK_REACH um. Otherwise a pin more than ECO_CLOCK_REACH um from its
# driver, or one whose driver has no larger size, gets a buffer of its own
# (ECO_CLOCK_BUFFER) beside the net's driver, fed from its net, so that the
# leaf net no longer reaches out to the far pin; else the driver takes the
# next larger size. On clean-8 the buffer for capture.beat_coefficients[191]
# stood beside that pin, 61 um from the leaf driver, and the leaf net that
# fed it kept its full span: routed again in the router's incremental mode,
# two other pins of the net read 68.6 ps at typical (74.0 ps at the slow
# corner; clean-6's whole route of the same ECO gave 61.3 ps there). Up to ECO_CLOCK_ROUNDS rounds; the hold repair after it takes up what this moves.
# Needs $block. next_size gives a master's next larger size in its own family
# and threshold, or nothing; the first ECO's slew sizing uses it too.

proc next_size {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fast vt]} {
    return ""
  }
  set drive [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$other getName] -> other_family other_drive other_fast other_vt]
          && $other_family eq $family && $other_vt eq $vt} {
        set value [expr {$other_drive + ($other_fast eq "f" ? 0.5 : 0.0)}]
        if {$value > $drive && $value < $best_drive} {
          set best $other
          set best_drive $value
        }
      }
    }
  }
  return $best
}

proc clock_driver_iterm {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc clock_slew_rounds {tag} {
  global block
  set leaf_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
  if {$leaf_master eq "NULL"} {
    utl::error FLW 180 "$tag: no master $::env(ECO_CLOCK_BUFFER)"
  }
  set clock_rule [$block findNonDefaultRule clock_spaced]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_CLOCK_REACH) * $units}]
  set moved 0
  set sized 0
  set buffered 0
  set names 0
  for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    set over {}
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        utl::error FLW 181 "$tag: no slew at [get_full_name $pin]"
      }
      if {$slew > $::env(ECO_CLOCK_SLEW)} {
        lappend over [sta::sta_to_db_pin $pin] $slew
      }
    }
    set changed 0
    set drivers {}
    foreach {iterm slew} $over {
      set net [$iterm getNet]
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      set distance 1e30
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$other isInputSignal] && [[$other getInst] isDoNotTouch]
            && [lsearch -exact $::env(CTS_BUFFERS) [$master getName]] >= 0
            && ![string match eco_clock_leaf_* [[$other getInst] getName]]} {
          lassign [[$other getInst] getLocation] bx by
          set d [expr {abs($bx - $x) + abs($by - $y)}]
          if {$d < $distance} {
            set distance $d
            set nearest [$other getInst]
          }
        }
      }
      if {$nearest ne "" && $distance <= $reach} {
        set leaf_net [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        incr moved
        incr changed
        puts [format "%s: %s at %.1f ps moves to the leaf %s, %.1f um away" $tag $pin_name $slew \
          [$nearest getName] [expr {$distance / double($units)}]]
        continue
      }
      set driver [clock_driver_iterm $iterm]
      if {$driver eq ""} {
        utl::error FLW 182 "$tag: the clock net of $pin_name has no driver"
      }
      lassign [[$driver getInst] getLocation] dx dy
      set span [expr {abs($dx - $x) + abs($dy - $y)}]
      set larger [next_size [[$driver getInst] getMaster]]
      if {$span <= $reach && $larger ne ""} {
        dict set drivers [[$driver getInst] getName] [list [$driver getInst] $larger]
        continue
      }
      # A buffer of its own beside the pin
      set name eco_clock_leaf_${tag}_[incr names]
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      if {$clock_rule ne "NULL"} {
        $leaf_net setNonDefaultRule $clock_rule
      }
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      $iterm connect $leaf_net
      $buffer setLocation $dx $dy
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      incr buffered
      incr changed
      puts [format "%s: %s at %.1f ps, %.1f um from %s (%s), gets the buffer %s beside that driver" $tag $pin_name $slew \
        [expr {$span / double($units)}] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $name]
    }
    dict for {name entry} $drivers {
      lassign $entry inst larger
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {![$inst swapMaster $larger]} {
        utl::error FLW 183 "$tag: $name could not take [$larger getName]"
      }
      $inst setDoNotTouch $kept
      incr sized
      incr changed
      puts "$tag: clock driver $name takes [$larger getName]"
    }
    puts "$tag: clock round $round, [expr {[llength $over] / 2}] register clock pins over $::env(ECO_CLOCK_SLEW) ps at the slow corner, $changed changes"
    if {!$changed} {
      break
    }
  }
  puts "$tag: register clock pins: $moved moved to a leaf, $sized drivers sized up, $buffered buffers of their own"
}
