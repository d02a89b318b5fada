# Incremental routing of an ECO

# The router reads a routed database with its wiring and, in its first
# iteration, routes the nets that have no wires and repairs what collides
# with them; the wiring of the other nets stays as it is unless a marker
# lies on it. Every net stays a regular net, so the router checks its new
# wires against the old ones by the full rules. flow/eco_finish.tcl runs one
# attempt a session.
#
# This replaces a route in which every unchanged net was held as special
# wiring: the router then treated the held shapes as fixed blockages and did
# not hold its new wires to the corner-spacing and end-of-line rules against
# them, and route-5's ECO, routed so with no marker left, failed the sign-off
# routing check with 3,032 violations while route-3's 6_final, from which it
# came, passed the same check (runs/Routing).

# Read the nets and boxes of the router's markers
proc marker_report {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  set boxes {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line \
        -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^violation type|^\s*$|^\s*srcs:|^\s*bbox} $line] == 0} {
      utl::error FLW 160 "eco route: unparsed line in $file: $line"
    }
  }
  return [list [dict keys $nets] $boxes]
}

# Unwire the nets whose wiring is split inside one of their own pins on a
# gcell line
# The router splits its wires where its workers meet, on gcell lines, and
# reads them back a worker at a time. A worker whose edge is a gcell line
# that crosses a pin then holds the end of the net's wire on that pin but
# none of the pin's access points, which lie on the far side of the line,
# and the router stops with DRT-1231 (a pin without an access point). On
# clean-3's first ECO the incremental mode stopped so in its third pass at
# merger.tail_copy[162]_reg/D, whose D wire from 6_final ends 4 nm inside the
# pin on a gcell line (runs/Routing). Each net with a wire end on a gcell line
# strictly inside one of its own pin shapes, on the wire's layer, loses its
# wires here and is routed again on its kept guides like a changed net.
# Returns the names of the nets unwired.
proc unwire_split_pin_ends {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 166 "eco route: the database has no gcell grid"
  }
  set lines_x {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y {}
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set unwired {}
  set points 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # Wire points on a gcell line, with their layers
    set candidates {}
    set layer ""
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        incr points
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend candidates [list $layer $x $y]
        }
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        # A via moves the path to its other layer
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      }
    }
    if {![llength $candidates]} {
      continue
    }
    # The net's own pin shapes, placed
    set split 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set width [$master getWidth]
      set height [$master getHeight]
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set shape_layer [$shape getTechLayer]
          if {$shape_layer eq "NULL"} {
            continue
          }
          set name [$shape_layer getName]
          set sx0 [$shape xMin]
          set sy0 [$shape yMin]
          set sx1 [$shape xMax]
          set sy1 [$shape yMax]
          switch $orient {
            R0 {}
            MX {lassign [list [expr {$height - $sy1}] [expr {$height - $sy0}]] sy0 sy1}
            MY {lassign [list [expr {$width - $sx1}] [expr {$width - $sx0}]] sx0 sx1}
            R180 {
              lassign [list [expr {$width - $sx1}] [expr {$width - $sx0}]] sx0 sx1
              lassign [list [expr {$height - $sy1}] [expr {$height - $sy0}]] sy0 sy1
            }
            default {utl::error FLW 167 "eco route: [$inst getName] has orientation $orient"}
          }
          set sx0 [expr {$sx0 + $x0}]
          set sx1 [expr {$sx1 + $x0}]
          set sy0 [expr {$sy0 + $y0}]
          set sy1 [expr {$sy1 + $y0}]
          foreach point $candidates {
            lassign $point layer x y
            if {$layer ne $name || $x < $sx0 || $x > $sx1 || $y < $sy0 || $y > $sy1} {
              continue
            }
            if {([dict exists $lines_x $x] && $x > $sx0 && $x < $sx1) ||
                ([dict exists $lines_y $y] && $y > $sy0 && $y < $sy1)} {
              if {!$split} {
                puts "eco route: [$net getName] ends at ($x, $y) on $layer inside [$inst getName]/[[$iterm getMTerm] getName] on a gcell line"
              }
              set split 1
            }
          }
        }
      }
    }
    if {$split} {
      odb::dbWire_destroy [$net getWire]
      lappend unwired [$net getName]
    }
  }
  puts "eco route: [llength $unwired] nets unwired for wire ends on a gcell line inside their own pins ($points wire points read)"
  return $unwired
}
