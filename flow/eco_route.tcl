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
