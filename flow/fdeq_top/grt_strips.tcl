# Sourced before the top's global routing (PRE_GLOBAL_ROUTE_TCL).
#
# Between each partition and the die edge lies a strip of 2.16 um that holds
# no row and no cell. In the seventh full pass the global router ran the
# south-edge scan inputs of the far partitions through that strip on M2 and
# M3, from the mouth of the west channel to the mouth of the east channel:
# 145 um with no site for a buffer between the mouths, so the placement's
# long-wire split could not shorten it. On M2 (46 ohm/um against M6's 12)
# the four such nets read 364 to 418 ps of slew at SS against 320 ps. The
# strips are therefore obstructed on M2 to M5: a net that must cross one
# goes up to M6, or round by the channels and the spine, where the repair
# after global routing can buffer it. In the eighth full pass a global
# routing adjustment of 1.0 in place of the obstructions still let seven such
# nets run in the routing cells along the die edge (up to 416 ps).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# A partition nearer the die edge than this leaves a strip, not a channel.
set strip_limit [expr {5 * $dbu}]
set strip_layers {M2 M3 M4 M5}

# ORFS sources this hook inside a procedure, so the conversion takes the
# database units as an argument rather than from a global.
proc strip_um {value dbu} {
  return [format %.3f [expr {$value / double($dbu)}]]
}

set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fdeq_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$die yMin] < $strip_limit} {
    lappend strips [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if {[$die yMax] - [$box yMax] < $strip_limit} {
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  if {[$box xMin] - [$die xMin] < $strip_limit} {
    lappend strips [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$die xMax] - [$box xMax] < $strip_limit} {
    lappend strips [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
}
if {![llength $strips]} {
  utl::error FLW 931 "No partition lies within [strip_um $strip_limit $dbu] um of the die edge; the strip rule found nothing to close."
}

# Pins stand at the die edge just beside the strips' ends, so each
# obstruction stops 0.3 um short of them. In the eighth full pass a west pin
# at the top of the spine band broke M3 spacing to an obstruction that
# reached the band.
set clearance [expr {int(0.3 * $dbu)}]
set tech [ord::get_db_tech]
set closed 0
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  # A strip of zero width (a partition flush with the die edge) needs nothing.
  if {$x1 <= $x0 || $y1 <= $y0} {
    continue
  }
  if {$x1 - $x0 > $y1 - $y0} {
    set x0 [expr {$x0 + $clearance}]
    set x1 [expr {$x1 - $clearance}]
  } else {
    set y0 [expr {$y0 + $clearance}]
    set y1 [expr {$y1 - $clearance}]
  }
  foreach layer $strip_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  incr closed
}
puts "Edge strips: $closed strips between partitions and the die edge obstructed on $strip_layers"
