source [file join [file dirname [info script]] .. cts_prepare.tcl]

# The trunk runs from the clock port up the centre channel to a root buffer at
# the spine centre, and from there as a binary tree along the spine to one tap
# at the centre of each column. Every tap is reached through the same number
# of buffers and the same length of wire. Each tap drives the clock pins of
# its column's two partitions and of every register and clock gate that was
# placed in its column's span of the spine. The tree builder grows a tree
# under each tap and each clock gate, and leaves the trunk as built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set segment_limit [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]

# COLUMNS
set column_centres {}
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fdeq_part"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set column_centres [lsort -integer $column_centres]
set columns [llength $column_centres]
if {$columns < 2 || $columns & ($columns - 1)} {
  utl::error FLW 940 "The clock trunk needs a power of two of columns, found $columns."
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# A wire from a driver to a point, cut by buffers into equal pieces no longer
# than the tree builder's buffer distance. Returns the net at the point.
set ::trunk_nets {}
proc trunk_wire {block master from_net x0 y0 x1 y1 limit name} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / double($limit))))}]
  set net $from_net
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
    set buffer [odb::dbInst_create $block $master clock_trunk_${name}_$piece]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    lappend ::trunk_nets $net
    # A net named as its driver would make the SPEF's node names (net:node)
    # read as that instance's pins.
    set net [odb::dbNet_create $block clock_trunk_${name}_${piece}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# SINKS BY COLUMN
# Each clock pin goes to the column whose centre is nearest, so the spine's
# west and east edge registers join the outer columns.
set clock_net [[$block findBTerm clk] getNet]
set column_sinks [lrepeat $columns {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  for {set m 1} {$m < $columns} {incr m} {
    if {abs($x - [lindex $column_centres $m]) < abs($x - [lindex $column_centres $nearest])} {
      set nearest $m
    }
  }
  lset column_sinks $nearest [concat [lindex $column_sinks $nearest] [list $iterm]]
}

# RISE TO THE SPINE CENTRE
set port_box [[$block findBTerm clk] getBBox]
set root_net [trunk_wire $block $buffer_master $clock_net [$port_box xCenter] [$port_box yCenter] \
  $centre_x $spine_y $segment_limit rise]

# BRANCHES
# Each node splits its span of columns in two and feeds the centre of each
# half, down to the columns themselves.
set nodes [list [list $root_net $centre_x 0 $columns]]
set level 0
while {[llength $nodes] < $columns} {
  incr level
  set next {}
  foreach node $nodes {
    lassign $node net x first count
    set half [expr {$count / 2}]
    foreach start [list $first [expr {$first + $half}]] side {west east} {
      set target [expr {([lindex $column_centres $start] + [lindex $column_centres [expr {$start + $half - 1}]]) / 2}]
      set branch [trunk_wire $block $buffer_master $net $x $spine_y $target $spine_y $segment_limit \
        level${level}_column${start}]
      lappend next [list $branch $target $start $half]
    }
  }
  set nodes $next
}

# TAPS
# The last buffer of each branch stands at its column's centre and drives the
# column's two taps. The register tap is the root of the tree builder's tree
# for the column's registers and clock gates. The partition tap drives the
# two partitions' clock pins straight, so that every partition's pin is
# reached through the same buffers and wire. With the partitions on the
# register tap instead, the tree builder put them 127 to 185 ps behind the
# top's registers, a different amount in each column. The partitions'
# registers lie their internal latency behind their pins, and the balance
# step (flow/cts_repair.tcl) meets that with buffers in front of each
# register tap, the same number in every column.
proc trunk_tap {block master feed x y name} {
  set buffer [odb::dbInst_create $block $master clock_trunk_$name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

foreach node $nodes {
  lassign $node feed x m
  lappend ::trunk_nets $feed
  set register_net [trunk_tap $block $buffer_master $feed $x $spine_y column_$m]
  set partition_net [trunk_tap $block $buffer_master $feed $x $spine_y partitions_$m]
  set registers 0
  set partitions 0
  foreach iterm [lindex $column_sinks $m] {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] getName] eq "fdeq_part"} {
      $iterm connect $partition_net
      incr partitions
    } else {
      $iterm connect $register_net
      incr registers
    }
  }
  puts "Clock trunk: column $m taps at [format %.3f [expr {$x / double($dbu)}]] um drive $partitions partitions and $registers register and gate clock pins"
}

puts "Clock trunk: [llength [lsort -unique $::trunk_nets]] trunk nets"

# TREE ROOTS
# Given its roots by name, the tree builder does not walk past them, so the
# output net of every clock gate under a tap or under hclk is named too. The
# arguments are those of the flow's own call with the roots added.
set roots {}
foreach m [lsort -integer [lmap node $nodes {lindex $node 2}]] {
  lappend roots clock_column_$m
}
lappend roots [[[$block findBTerm hclk] getNet] getName]
foreach root $roots {
  foreach iterm [[$block findNet $root] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend roots [$gated getName] }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $roots " "]]
puts "Clock trunk: [llength $roots] tree roots"
