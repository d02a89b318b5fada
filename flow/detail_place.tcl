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

# Buffer trees by location for data nets of many loads
# repair_design drives such a net, once its slew and capacitance are met,
# from one buffer over the whole spread of its loads: on clean-2 the select
# net of the merger's second shifter hung 131 loads on one BUFx24, whose
# wire to one of them took 159.8 ps. Each data net with more than
# SPLIT_FANOUT loads is cut into groups of about SPLIT_GROUP loads by
# location (slices along its longer side, then eight rounds of moving each
# load to its nearest group centre), and each group of two or more loads
# gets a SPLIT_BUFFER at its centre, which the repairs below then size.
# Nets on ports, nets of clock gates and nets into clock pins, scan enables
# or macros are left to the tree builder and to repair_design. Run
# place-split-1 (runs, Wire estimate correlation) put 482 buffers on 150
# nets and took 6_final from -65.5 to -25.5 ps at SS.
proc split_by_location {max_loads group_size cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    set driver ""
    set skip 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        if {[string match ICG* [$master getName]]} { set skip 1 }
      } elseif {[$iterm isInputSignal]} {
        set mterm [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $mterm in {CLK SE} || [$master isBlock]} {
          set skip 1
        }
        lappend loads $iterm
      }
    }
    if {!$skip && $driver ne "" && [llength $loads] > $max_loads} {
      lappend nets [list $net $loads]
    }
  }
  set added 0
  foreach entry $nets {
    lassign $entry net loads
    set count [llength $loads]
    set k [expr {int(ceil(double($count) / $group_size))}]
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list $x $y $iterm]
    }
    # Start from k slices along the longer side, then move each load to its
    # nearest centre a few times
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
      set slice [lrange $sorted [expr {$i * $count / $k}] [expr {($i + 1) * $count / $k - 1}]]
      set sx 0; set sy 0
      foreach p $slice { incr sx [lindex $p 0]; incr sy [lindex $p 1] }
      lappend centres [list [expr {$sx / [llength $slice]}] [expr {$sy / [llength $slice]}]]
    }
    for {set round 0} {$round < 8} {incr round} {
      set groups [lrepeat $k {}]
      foreach p $points {
        set best 0; set best_d -1
        for {set i 0} {$i < $k} {incr i} {
          lassign [lindex $centres $i] cx cy
          set d [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
          if {$best_d < 0 || $d < $best_d} { set best $i; set best_d $d }
        }
        lset groups $best [concat [lindex $groups $best] [list $p]]
      }
      set centres {}
      foreach g $groups {
        if {![llength $g]} { lappend centres {0 0}; continue }
        set sx 0; set sy 0
        foreach p $g { incr sx [lindex $p 0]; incr sy [lindex $p 1] }
        lappend centres [list [expr {$sx / [llength $g]}] [expr {$sy / [llength $g]}]]
      }
    }
    set name [$net getName]
    for {set i 0} {$i < $k} {incr i} {
      set g [lindex $groups $i]
      if {[llength $g] < 2} { continue }
      set pins [lmap p $g {get_pins "[[[lindex $p 2] getInst] getName]/[[[lindex $p 2] getMTerm] getName]"}]
      lassign [lindex $centres $i] cx cy
      insert_buffer -buffer_cell $cell -net $name -load_pins $pins \
        -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
        -buffer_name split_buffer -net_name split_net
      incr added
    }
    puts [format "place: %s, %d loads in %d groups by location" $name $count $k]
  }
  puts "place: $added buffers on [llength $nets] data nets of more than $max_loads loads"
}
split_by_location $::env(SPLIT_FANOUT) $::env(SPLIT_GROUP) $::env(SPLIT_BUFFER)
estimate_parasitics -placement
repair_design

# Repair setup on the estimated wires
# Cells may swap to SLVT here; the share is counted against its 35% limit.
# Pin swaps are skipped in every setup repair, because a swap of the ready
# gate's inputs disconnects the do-not-touch rst_n net and stops the stage
# (ODB-0372).
repair_timing -setup -skip_pin_swap -verbose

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
