# Pin placement

read_db $::env(FLOW_BUILD)/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Expand a bus into bit names from first to last
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# South edge, west to east
# rst_n stands at the west end, two pins from setup_ready, since it reaches
# that output through the ready gate within 65 ps of the two port budgets.
set south [list rst_n setup_valid setup_ready {*}[bits setup_data 384 396]]
for {set component 0} {$component < 4} {incr component} {
  for {set bit 0} {$bit < 32} {incr bit} {
    for {set coefficient 0} {$coefficient < 3} {incr coefficient} {
      lappend south "setup_data\[[expr {32 * (3 * $component + $coefficient) + $bit}]\]"
    }
  }
}
lappend south {*}[bits setup_data 397 399] clk wr_valid wr_ready
lappend south {*}[bits wr_addr 0 31] {*}[bits wr_data 0 255]

# North edge, west to east
# hresetn stands beside ahb_readyout, since it reaches that output through
# one gate within 175 ps of the two port budgets.
set north [list ahb_sel {*}[bits ahb_addr 0 11] {*}[bits ahb_trans 0 1] ahb_write]
lappend north {*}[bits ahb_size 0 2] {*}[bits ahb_wdata 0 31] ahb_ready hresetn ahb_readyout ahb_resp
lappend north {*}[bits ahb_rdata 0 31] hclk irq scan_en
lappend north {*}[bits scan_in 0 7] {*}[bits scan_out 0 7]

# Every port exactly once
set listed [concat $south $north]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 20 "a port is listed twice"
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 21 "port $name is not in the netlist"
  }
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 22 "port [$bterm getName] has no place on an edge"
  }
}
puts "[llength $south] pins south, [llength $north] pins north"

# Pins on M5 tracks at a fixed pitch
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_offset track_count track_pitch
set pin_pitch [expr {$::env(PIN_PITCH_TRACKS) * $track_pitch}]
set pin_width [expr {double([$m5 getWidth]) / $dbu}]
# A pin of 0.192 um on M5 has over twice the layer's minimum area
set pin_length 0.192
proc place_edge {names first_x y} {
  upvar pin_pitch pin_pitch pin_width pin_width pin_length pin_length dbu dbu
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr x $pin_pitch
  }
  return [expr {$x - $pin_pitch}]
}

# Centre the south row on the edge
set span [expr {([llength $south] - 1) * $pin_pitch}]
set first_x [expr {([$die xMin] + [$die xMax] - $span) / 2}]
set first_x [expr {$track_offset + (($first_x - $track_offset) / $track_pitch) * $track_pitch}]
set last_x [place_edge $south $first_x [expr {$pin_length / 2}]]
puts [format "south pins from %.3f to %.3f um" [expr {double($first_x) / $dbu}] [expr {double($last_x) / $dbu}]]

# Centre the north row over the corner east of the state row
set state_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set state_east [expr {max($state_east, [[$inst getBBox] xMax])}]
  }
}
set span [expr {([llength $north] - 1) * $pin_pitch}]
set first_x [expr {($state_east + [$die xMax] - $span) / 2}]
if {$first_x < $state_east} {
  utl::error FLW 23 "the north pins do not fit east of the state row"
}
set first_x [expr {$track_offset + (($first_x - $track_offset) / $track_pitch) * $track_pitch}]
set top_y [expr {double([$die yMax]) / $dbu - $pin_length / 2}]
set last_x [place_edge $north $first_x $top_y]
puts [format "north pins from %.3f to %.3f um" [expr {double($first_x) / $dbu}] [expr {double($last_x) / $dbu}]]

write_db $::env(FLOW_BUILD)/2_3_pins.odb
