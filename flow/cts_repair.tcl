# UNGATED LEAF NETS
# The walk from the clock port passes buffers only, so that no SRAM is put
# behind a clock gate.
set block [ord::get_db_block]
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    } elseif {[string match {SDF*} [$master getName]]} {
      incr registers
    }
  }
  if {$registers && [$net getName] ne "clk"} { lappend leaves $net }
}

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, so each SRAM gets a buffer of its own at its
# pin. The buffer is fed one level above the nearest ungated leaf buffer, which
# clocks the SRAM near the registers' mean arrival. The SRAMs' 50 ps hold on
# their inputs then takes fewer delay cells.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set feed ""
  set best_distance 1e12
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set feed [[[$driver getInst] findITerm A] getNet]
        set parent [$feed getFirstOutput]
        if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
          set feed [[[$parent getInst] findITerm A] getNet]
        }
        set best_distance $distance
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "SRAM clock $inst_name/$pin_name buffered from [$feed getName]"
  incr index
}
global_connect

# FAR LEAF SINKS
# The tree builder's H-tree can leave a leaf buffer far from some of its
# sinks. In the fifth full pass four registers of the partition lay 66 to 68
# um (Manhattan) from their leaf buffer, whose other sinks were within 36 um,
# and read 63.05 ps of clock slew at TT after routing against 60 ps, while no
# leaf pin within 50 um went over. So the register and clock gate pins of a
# tree buffer's net that lie farther than CTS_LEAF_REACH (50 um unless set)
# from the buffer get a buffer of their own at their centroid, fed from the
# same net. Buffers, inverters, delay cells and macros are left where they are.
set leaf_reach 50
if {[info exists ::env(CTS_LEAF_REACH)]} { set leaf_reach $::env(CTS_LEAF_REACH) }
if {$leaf_reach > 0} {
  set reach [expr {$leaf_reach * [$block getDbUnitsPerMicron]}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
    if {![llength $far]} continue
    set name clock_leaf_$split
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_clock]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $leaf
    }
    puts "Far leaf sinks: [llength $far] of [$net getName] moved to $name"
    incr split
  }
  puts "Far leaf sinks: $split leaf nets split at $leaf_reach um"
  global_connect
}

# CLOCK GATE DELAY
# The tree builder balances the gated branches only coarsely against the free
# register tree. At the top the gated registers came about 40 ps ahead of the
# free ones, which hold most port registers, so those lay late against the
# mean arrival. CLOCK_GATE_DELAY buffers are put in front of each clock gate.
if {[info exists ::env(CLOCK_GATE_DELAY)] && $::env(CLOCK_GATE_DELAY) > 0} {
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    if {$feed eq "NULL"} continue
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $::env(CLOCK_GATE_DELAY)} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master gate_delay_${gates}_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block gate_clock_${gates}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set feed $net
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    incr gates
  }
  puts "Clock gates delayed by $::env(CLOCK_GATE_DELAY) buffers: $gates"
  global_connect
}

# BRANCH BALANCE
# The tree builder leaves the top's register groups spread over about 95 ps
# at the tree stage: some ungated leaf groups early, and clock gates whose
# two delay buffers leave their registers early or late. The port budgets
# count from the mean arrival, and a register pair that straddles the spread
# pays it in setup or hold. With CLOCK_BALANCE_PS set, each clock gate's
# delay chain is made longer or shorter (0 to 4 buffers), and buffers are put
# in front of each early ungated leaf buffer (at most 3), so that each
# group's mean arrival comes within half a buffer delay (CLOCK_BALANCE_PS) of
# the mean, measured at the slow corner with placement parasitics. An ungated
# group later than the mean is left as it is.
proc ::balance_clock_groups {clock_name buffer_master step apply} {
  set block [ord::get_db_block]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock_name]} { error "balance: no register on $clock_name" }
  set groups {}
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $all $clock_name] {
    set time [dict get $corners slow]
    set total [expr {$total + $time}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    # Walk up through buffers to a clock gate, which then names the group.
    set key [list leaf [$inst getName]]
    set walk $inst
    while {1} {
      set master [[$walk getMaster] getName]
      if {[string match ICG* $master]} { set key [list gate [$walk getName]]; break }
      if {![string match BUF* $master]} break
      set up [[[$walk findITerm A] getNet] getFirstOutput]
      if {$up eq "NULL"} break
      set walk [$up getInst]
    }
    if {[lindex $key 0] eq "leaf" && ![string match BUF* [[$inst getMaster] getName]]} continue
    dict lappend groups $key $time
  }
  set mean [expr {$total / $count}]
  set times [concat {*}[dict values $groups]]
  set early [expr {([tcl::mathfunc::min {*}$times] - $mean) * 1e12}]
  set late [expr {([tcl::mathfunc::max {*}$times] - $mean) * 1e12}]
  set moved 0
  set lowest 1.0
  set highest -1.0
  dict for {key times} $groups {
    lassign $key kind name
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lowest [expr {min($lowest, $group_mean - $mean)}]
    set highest [expr {max($highest, $group_mean - $mean)}]
    set change [expr {round(($mean - $group_mean) / $step)}]
    if {$change == 0 || !$apply} continue
    set inst [$block findInst $name]
    if {$kind eq "gate"} {
      # The chain in front of the gate, nearest the gate first.
      set chain {}
      set feed [[$inst findITerm CLK] getNet]
      while {1} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(gate_delay|clock_balance)_} [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set feed [[[$driver getInst] findITerm A] getNet]
      }
      set target [expr {max(0, min(4, [llength $chain] + $change))}]
      while {[llength $chain] > $target} {
        # Take out the buffer nearest the gate: the gate moves to its input net.
        set chain [lassign $chain nearest]
        set input [[$nearest findITerm A] getNet]
        set output [[$nearest findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load getInst] eq $nearest} continue
          $load disconnect
          $load connect $input
        }
        odb::dbInst_destroy $nearest
        odb::dbNet_destroy $output
        incr moved
      }
      set added 0
      while {[llength $chain] < $target} {
        set buffer [::insert_clock_buffer $block $buffer_master [$inst findITerm CLK]]
        set chain [linsert $chain 0 $buffer]
        incr added
        incr moved
      }
    } elseif {$change > 0} {
      for {set stage 0} {$stage < min(3, $change)} {incr stage} {
        ::delay_leaf_registers $block $buffer_master $inst
        incr moved
      }
    }
  }
  puts [format "Clock balance on %s: mean %.1f ps over %d registers (%.1f to %+.1f ps), %d groups from %.1f to %+.1f ps, %d buffers added or removed" \
    $clock_name [expr {$mean * 1e12}] $count $early $late [dict size $groups] [expr {$lowest * 1e12}] [expr {$highest * 1e12}] $moved]

  # HARDENED PARTITIONS
  # A partition's registers lie its mean internal latency behind its clock
  # pin. Where that comes earlier than the top's mean, buffers go in front of
  # the pin.
  if {[info exists ::clock_partition_latency]} {
    dict for {master latency} $::clock_partition_latency {
      foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        set inst [sta::sta_to_db_inst $cell]
        set iterm [$inst findITerm $clock_name]
        set pin [sta::find_pin "[get_full_name $cell]/$clock_name"]
        if {$pin eq "NULL" || $pin eq ""} { error "balance: no pin [get_full_name $cell]/$clock_name" }
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock_name slow]} { error "balance: no clock arrival at [$inst getName]/$clock_name" }
        set registers [expr {[dict get $arrivals $clock_name slow] + $latency}]
        set change [expr {round(($mean - $registers) / $step)}]
        puts [format "Clock balance: %s registers at %.1f ps, %+.1f ps from the mean" [$inst getName] \
          [expr {$registers * 1e12}] [expr {($registers - $mean) * 1e12}]]
        if {!$apply} continue
        for {set stage 0} {$stage < min(6, $change)} {incr stage} {
          ::insert_clock_buffer $block $buffer_master $iterm
          incr moved
        }
      }
    }
  }
  return $moved
}

# The partitions' mean internal latency at the slow corner, halfway between
# the earliest and the latest register that their timing views give.
proc ::partition_latencies {} {
  set found {}
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![regexp {/([^/]+)_slow\.lib$} $lib -> master]} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        error "balance: $lib gives no $kind"
      }
      lappend times $value
    }
    dict set found $master [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e-12}]
    puts "Clock balance: $master registers [format %.1f [expr {([lindex $times 0] + [lindex $times 1]) / 2}]] ps behind its clock pin ($lib)"
  }
  return $found
}

# An early ungated group is delayed by a buffer in front of its leaf buffer.
# Where that leaf buffer also drives other clock buffers, as a tree buffer one
# level up from the leaves does, a buffer at its input would delay those
# buffers' groups too: in the P = 8 build of the release 2.0 build attempt,
# four buffers put in front of such a buffer left the leaf group below it
# 86.5 ps late, and port register skew of clk read 98.2 ps at SS against
# 50. There the buffer goes behind the leaf buffer, at the centroid of the
# group's own sinks, which move to it; the next round then finds the group
# behind that buffer alone.
proc ::delay_leaf_registers {block master inst} {
  set output [$inst findITerm Y]
  set net [$output getNet]
  set own {}
  set others 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} continue
    set load_master [[$iterm getInst] getMaster]
    if {[$load_master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$load_master getName]]} {
      incr others
      continue
    }
    lappend own $iterm
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$others == 0 || [llength $own] == 0} {
    return [::insert_clock_buffer $block $master [$inst findITerm A]]
  }
  set name clock_balance_$::clock_balance_serial
  incr ::clock_balance_serial
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $own]}] [expr {$sum_y / [llength $own]}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_clock]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $own {
    $iterm disconnect
    $iterm connect $leaf
  }
  return $buffer
}

# A buffer in front of one input pin: the pin moves to the buffer's output.
set ::clock_balance_serial 0
proc ::insert_clock_buffer {block master iterm} {
  set name clock_balance_$::clock_balance_serial
  incr ::clock_balance_serial
  set feed [$iterm getNet]
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  return $buffer
}

if {[info exists ::env(CLOCK_BALANCE_PS)] && $::env(CLOCK_BALANCE_PS) > 0} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  set ::clock_partition_latency [::partition_latencies]
  set step [expr {$::env(CLOCK_BALANCE_PS) * 1e-12}]
  for {set round 0} {$round < 3} {incr round} {
    global_connect
    estimate_parasitics -placement
    if {![::balance_clock_groups clk $buffer_master $step 1]} break
  }
  global_connect
  estimate_parasitics -placement
  ::balance_clock_groups clk $buffer_master $step 0
}

# SCAN ORDER ALONG THE TREE
# The chains were stitched by location before the tree existed, so about
# half of their links joined flops on different leaf nets, and the skew
# between leaves cost a hold buffer on most of them (3,782 buffers on SI
# paths in the seventh full pass). Each chain keeps its flops and its ends,
# and in either half of the chain the flops of each clock gate, and within
# it those of each leaf net, are made to follow one another in their stitched
# order. The groups keep the order of their mean position, so the chain
# still runs out from the pins and back.
proc ::scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $found
}

# The clock gate above a leaf net, or the clock port for an ungated leaf.
proc ::scan_gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
}

# Groups of {leaf index inst} members, by the mean index of their members.
proc ::scan_by_mean_position {groups} {
  set keyed {}
  foreach members $groups {
    set total 0
    foreach member $members { incr total [lindex $member 1] }
    lappend keyed [list [expr {double($total) / [llength $members]}] $members]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

set ::scan_old_buffers {}
set chain_links_before 0
set chain_links_after 0
set reordered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  # At the top the partitions' chains pass straight through to their ports.
  set head_buffer [$block findInst "scan_port_buffer_scan_in_${bit}_"]
  if {$head_buffer eq "NULL"} continue
  set port_buffer [$block findInst "scan_port_buffer_scan_out_${bit}_"]
  if {$port_buffer eq "NULL"} { utl::error FLW 940 "Chain $bit has no output port buffer." }
  set head_net [[$head_buffer findITerm Y] getNet]
  set order {}
  set net $head_net
  while {1} {
    set loads [::scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} { utl::error FLW 941 "Chain $bit forks at [$net getName]." }
    set inst [[lindex $loads 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} { utl::error FLW 942 "Chain $bit does not end." }
  }
  # Placement repair may have buffered the wire to the output port buffer.
  set end_net [[$port_buffer findITerm A] getNet]
  set end_buffers {}
  while {[$end_net getName] ne [$net getName]} {
    set driver [$end_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 943 "Chain $bit does not end at its output port buffer."
    }
    lappend end_buffers [[$driver getInst] getName]
    set end_net [[[$driver getInst] findITerm A] getNet]
  }

  set groups {}
  set half [expr {[llength $order] / 2}]
  set index 0
  set previous_leaf ""
  foreach inst $order {
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf [$leaf_net getName]
    if {$leaf ne $previous_leaf} { incr chain_links_before }
    set previous_leaf $leaf
    set side [expr {$index >= $half}]
    dict lappend groups [list [::scan_gate_of $leaf_net] $side] [list $leaf $index $inst]
    incr index
  }
  # Gates first, then leaves within a gate, each by mean position.
  set new_order {}
  foreach gate_group [::scan_by_mean_position [dict values $groups]] {
    set leaves {}
    foreach member $gate_group { dict lappend leaves [lindex $member 0] $member }
    foreach leaf_group [::scan_by_mean_position [dict values $leaves]] {
      foreach member $leaf_group { lappend new_order [lindex $member 2] }
    }
  }

  foreach inst $order {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
           && ![string match scan_port_buffer_* [[$driver getInst] getName]]} {
      lappend ::scan_old_buffers [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }

  set previous $head_net
  set previous_leaf ""
  foreach inst $new_order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} { incr chain_links_after }
    set previous_leaf $leaf
  }
  set end_pin [$port_buffer findITerm A]
  $end_pin disconnect
  $end_pin connect $previous
  lappend ::scan_old_buffers {*}$end_buffers
  incr reordered
}

if {!$reordered} { utl::error FLW 944 "No scan chain with port buffers found to order." }

# Buffers that drove only SI pins or the output port buffer of the old order
# are left without a load.
set removed_total 0
set removed 1
while {$removed} {
  set removed 0
  foreach name $::scan_old_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  incr removed_total $removed
}
puts "Scan order: $reordered chains, leaf changes along the chains $chain_links_before before, $chain_links_after after, $removed_total unloaded buffers removed"

# PORT BUDGETS
# The SDC is read again with the tree built, so that every port delay counts
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The platform's *xp* pattern bars the HB delay cells. They are freed for hold
# repair only, where each one replaces a chain of buffers.
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE AND SLACK
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
