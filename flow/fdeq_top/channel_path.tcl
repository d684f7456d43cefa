# PATHS ROUND THE PARTITIONS
# A top wire below M7 runs inside the spine or a channel; from one channel to
# another it goes by the spine. channel_path::path gives that path between two
# placed points, and channel_path::split_net puts a buffer halfway along it to a
# net's farthest load, where the detailed placement finds a row close by (in
# the spine or a channel, not over a partition). The buffer takes the loads
# that lie nearer to it than to the driver. It changes no logic.
#
# Used by the top's long-net split after global routing (flow/fdeq_top/grt_slew.tcl).

namespace eval channel_path {
  variable dbu 1000
  variable spine_lo 0
  variable spine_hi 0
  variable tol 0
  # Channel gaps as {xlo xhi} pairs, each row's own list.
  variable gaps_south {}
  variable gaps_north {}
}

# The floorplan: two rows of partitions round a spine.
proc channel_path::read_floorplan {block} {
  variable dbu
  variable spine_lo
  variable spine_hi
  variable tol
  variable gaps_south
  variable gaps_north
  set dbu [$block getDbUnitsPerMicron]
  set tol [expr {$dbu / 2}]
  set die [$block getDieArea]
  set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fdeq_part"} continue
    set box [$inst getBBox]
    set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] < $centre} { lappend south $item } else { lappend north $item }
  }
  if {![llength $south] || [llength $south] != [llength $north]} {
    utl::error FLW 940 "Channel paths: expected two equal rows of partitions, found [llength $south] south and [llength $north] north."
  }
  set spine_lo [tcl::mathfunc::max {*}[lmap b $south {lindex $b 3}]]
  set spine_hi [tcl::mathfunc::min {*}[lmap b $north {lindex $b 1}]]
  set gaps_south [channel_path::gaps $south]
  set gaps_north [channel_path::gaps $north]
}

proc channel_path::gaps {boxes} {
  set boxes [lsort -integer -index 0 $boxes]
  set result {}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lappend result [list [lindex $boxes [expr {$i - 1}] 2] [lindex $boxes $i 0]]
  }
  return $result
}

# Where a point lies: M (the spine), or S or N with the channel's index
# (-1 beside or over a partition).
proc channel_path::side {x y} {
  variable spine_lo
  variable spine_hi
  variable tol
  variable gaps_south
  variable gaps_north
  if {$y >= $spine_lo - $tol && $y <= $spine_hi + $tol} { return {M -1} }
  if {$y < $spine_lo} { set side S; set gaps $gaps_south } else { set side N; set gaps $gaps_north }
  set index 0
  foreach gap $gaps {
    if {$x >= [lindex $gap 0] - $tol && $x <= [lindex $gap 1] + $tol} { return [list $side $index] }
    incr index
  }
  return [list $side -1]
}

# The path a wire takes from p to q, as a list of corner points.
proc channel_path::path {px py qx qy} {
  variable spine_lo
  variable spine_hi
  variable dbu
  lassign [channel_path::side $px $py] sp cp
  lassign [channel_path::side $qx $qy] sq cq
  if {$sp eq "M"} { return [list $px $py $qx $py $qx $qy] }
  if {$sq eq "M"} { return [list $px $py $px $qy $qx $qy] }
  if {$sp eq $sq && $cp == $cq && $cp >= 0} { return [list $px $py $px $qy $qx $qy] }
  # By the spine: along the near edge's first rows.
  if {$sp eq "S"} { set ye [expr {$spine_lo + $dbu}] } else { set ye [expr {$spine_hi - $dbu}] }
  return [list $px $py $px $ye $qx $ye $qx $qy]
}

proc channel_path::length {points} {
  set total 0
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

proc channel_path::point_at {points distance} {
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set f [expr {double($distance) / $step}]
      return [list [expr {round($x0 + ($x1 - $x0) * $f)}] [expr {round($y0 + ($y1 - $y0) * $f)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}

proc channel_path::distance {px py qx qy} {
  return [channel_path::length [channel_path::path $px $py $qx $qy]]
}

proc channel_path::iterm_xy {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # A partition pin: the centre of its shapes.
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is left alone if it is a clock, a supply, a port's net, or has no
# single driver on a placed cell.
proc channel_path::candidate {net max_loads} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { return {} }
  if {[llength [$net getBTerms]]} { return {} }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk hclk}} { return {} }
    set inst [$iterm getInst]
    if {![$inst isPlaced]} { return {} }
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} { return {} }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength $loads] > $max_loads} { return {} }
  return [list $driver $loads]
}

# Returns {driver_xy {load xy length} ...} and the longest length.
proc channel_path::measure {driver loads} {
  lassign [channel_path::iterm_xy $driver] dx dy
  set worst 0
  set far {}
  set items {}
  foreach load $loads {
    lassign [channel_path::iterm_xy $load] lx ly
    set len [channel_path::distance $dx $dy $lx $ly]
    lappend items [list $load $lx $ly $len]
    if {$len > $worst} { set worst $len; set far [list $load $lx $ly] }
  }
  return [list $dx $dy $items $worst $far]
}

# Puts one buffer of master on net, halfway to its farthest load. Returns the
# new net, or "" where the net has no single placed driver.
proc channel_path::split_net {net master name} {
  variable dbu
  set block [ord::get_db_block]
  channel_path::read_floorplan $block
  set cand [channel_path::candidate $net 1000000]
  if {![llength $cand]} { return "" }
  lassign $cand driver loads
  lassign [channel_path::measure $driver $loads] dx dy items worst far
  lassign $far fterm fx fy
  lassign [channel_path::point_at [channel_path::path $dx $dy $fx $fy] [expr {$worst / 2}]] bx by
  set moved {}
  foreach item $items {
    lassign $item load lx ly len
    if {$load eq $fterm || [channel_path::distance $bx $by $lx $ly] < $len} { lappend moved $load }
  }
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType SIGNAL
  foreach load $moved {
    $load disconnect
    $load connect $out
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net } elseif {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $out }
  }
  $inst setLocation [expr {$bx - [$master getWidth] / 2}] [expr {$by - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  utl::info FLW 945 [format "Long nets: %s on %s, %.1f um to its farthest load, at (%.1f, %.1f), takes %d of %d loads" \
    $name [$net getName] [expr {double($worst) / $dbu}] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [llength $moved] [llength $loads]]
  return $out
}
