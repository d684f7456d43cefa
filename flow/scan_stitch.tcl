# Stitch the scan flops into chains by location, after global placement.
set block [ord::get_db_block]
set die [$block getDieArea]

# CLOCK DOMAIN OF A FLOP
# Before the tree is built, a flop's clock comes from a port directly or
# through clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match {BUF*} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 920 "No clock port found for [[$iterm getInst] getName]."
}

# SCAN FLOPS BY DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port_of [$inst findITerm CLK]] $inst
}
foreach domain [dict keys $flops] {
  utl::info FLW 921 "Scan flops on $domain: [llength [dict get $flops $domain]]"
}

# CHAIN PLAN
# The chains are listed as scan port bit and clock. The partition has four on
# clk. The top's own chains follow the partitions' ports: three on clk and the
# last on hclk.
set plan {}
if {[dict exists $flops hclk]} {
  set ports [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]
  set first [expr {[llength $ports] - 4}]
  foreach offset {0 1 2} { lappend plan [expr {$first + $offset}] clk }
  lappend plan [expr {$first + 3}] hclk
} else {
  foreach bit {0 1 2 3} { lappend plan $bit clk }
}

# ORDER WITHIN A CHAIN
# Each chain owns a stripe of equal flop count across the pin edge. It runs
# away from the pin edge in the stripe's first half and back in the second,
# row band by row band, so both its ends lie near the pins.
set band [expr {int(10.0 * [$block getDbUnitsPerMicron])}]
set ::scan_die $die
set ::scan_pins_on_top [expr {[[[$block findBTerm "scan_in\[0\]"] getBBox] yCenter] > ([$die yMin] + [$die yMax]) / 2}]

proc edge_distance {inst} {
  lassign [$inst getLocation] x y
  if {$::scan_pins_on_top} { return [expr {[$::scan_die yMax] - $y}] }
  return [expr {$y - [$::scan_die yMin]}]
}

proc serpentine {insts band outward} {
  set keyed {}
  foreach inst $insts {
    set row [expr {[edge_distance $inst] / $band}]
    if {!$outward} { set row [expr {-$row}] }
    set x [lindex [$inst getLocation] 0]
    if {$row % 2} { set x [expr {-$x}] }
    lappend keyed [list $row $x $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc by_x {insts} {
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# PORT BUFFERS
# A buffer beside the port's pin, inside the core. For an input it drives a
# new net, which it returns; for an output it drives the port's net.
set ::scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::scan_core [$block getCoreArea]
proc port_buffer {bterm in_net out_name {out_net ""}} {
  set block [ord::get_db_block]
  set name "scan_port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $::scan_buffer_master $name]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$::scan_core xMin]), [$::scan_core xMax] - 1000)}]
  set y [expr {min(max([$box yCenter], [$::scan_core yMin]), [$::scan_core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$out_net eq ""} { set out_net [odb::dbNet_create $block $out_name] }
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out_net
  return $out_net
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chains_by_domain [dict create]
foreach {bit domain} $plan { dict incr chains_by_domain $domain }
set taken [dict create]
foreach {bit domain} $plan {
  set domain_flops [by_x [dict get $flops $domain]]
  set count [dict get $chains_by_domain $domain]
  dict incr taken $domain
  set index [dict get $taken $domain]
  set start [expr {($index - 1) * [llength $domain_flops] / $count}]
  set end [expr {$index * [llength $domain_flops] / $count - 1}]
  set stripe [lrange $domain_flops $start $end]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $stripe $half end] $band 0]]

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $port_net
  }
  # The port's global-placement buffering ran while the port was unused, so
  # the chain's first flop is reached through a buffer of its own.
  set previous [port_buffer $scan_in $port_net "scan_in_${bit}_buffered"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  # The RTL ties the port low. Its constant is replaced by the chain end.
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
  if {[llength [$previous getBTerms]]} {
    # A chain end that already drives an output port is not expected here.
    utl::error FLW 922 "Chain $bit ends on a net with a port: [$previous getName]."
  }
  # The chain end reaches its port through a buffer, as every switching port
  # does, so the flop's output never drives the top's wire.
  set out_net [odb::dbNet_create $block "scan_out_${bit}_port"]
  $scan_out connect $out_net
  port_buffer $scan_out $previous "" $out_net
  puts $report "scan_in\[$bit\] $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# UNUSED TIES
# The scan inputs were tied low until now. Ties left without a load go.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
utl::info FLW 923 "Scan chains stitched, $removed unused tie cells removed."
