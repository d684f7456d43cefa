# REGISTER TAP DELAY
# The clock trunk (flow/fdeq_top/clock_trunk.tcl) feeds each column's two
# partitions straight from a tap of their own, and the column's registers and
# clock gates through the tree that the tree builder grew under the register
# tap. A partition's registers lie its internal latency (from its slow timing
# view) behind its clock pin, which puts them well behind the top's registers:
# 128 to 131 ps at the slow corner in the first P = 8 build. Buffers go in
# front of every column's register tap, the same number in each column, until
# the partitions' registers lie within one buffer delay (CLOCK_BALANCE_PS) of
# the top's mean arrival. Then the flow's own repair (flow/cts_repair.tcl)
# balances the top's groups and repairs timing, as at P = 6.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

set ::trunk_block [ord::get_db_block]
set ::trunk_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::trunk_step [expr {$::env(CLOCK_BALANCE_PS) * 1e-12}]

# Mean internal latency of each partition master, halfway between the
# earliest and the latest register that its slow timing view gives.
proc ::trunk_partition_latencies {} {
  set found {}
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![regexp {/([^/]+)_slow\.lib$} $lib -> master]} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        utl::error FLW 941 "Register tap delay: $lib gives no $kind."
      }
      lappend times $value
    }
    dict set found $master [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e-12}]
  }
  if {![dict size $found]} { utl::error FLW 942 "Register tap delay: no partition timing view in SLOW_LIB_FILES." }
  return $found
}

# How far the partitions' registers lie behind the top's mean arrival on clk,
# at the slow corner with placement parasitics: the mean over partitions, and
# the earliest and latest partition.
proc ::trunk_partition_offset {latencies} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $all clk] {
    set total [expr {$total + [dict get $corners slow]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set offsets {}
  dict for {master latency} $latencies {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      set pin [sta::find_pin "[get_full_name $cell]/clk"]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals clk slow]} {
        utl::error FLW 943 "Register tap delay: no clock arrival at [get_full_name $cell]/clk."
      }
      lappend offsets [expr {[dict get $arrivals clk slow] + $latency - $mean}]
    }
  }
  if {![llength $offsets]} { utl::error FLW 944 "Register tap delay: no partition on clk." }
  return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

# A buffer in front of a tap's input, placed on it; the repair's detailed
# placement legalizes it.
proc ::insert_trunk_buffer {block master iterm round stage} {
  set name clock_tap_delay_[[$iterm getInst] getName]_${round}_$stage
  set feed [$iterm getNet]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
}

set taps {}
foreach inst [$::trunk_block getInsts] {
  if {[string match clock_trunk_column_* [$inst getName]]} { lappend taps $inst }
}
if {![llength $taps]} { utl::error FLW 945 "Register tap delay: no register tap of the clock trunk." }

set latencies [::trunk_partition_latencies]
set added 0
for {set round 0} {$round < 4} {incr round} {
  lassign [::trunk_partition_offset $latencies] offset earliest latest mean
  puts [format "Register tap delay: partitions' registers %+.1f ps from the top's mean of %.1f ps (%+.1f to %+.1f), %d buffers on each tap" \
    [expr {$offset * 1e12}] [expr {$mean * 1e12}] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] $added]
  set change [expr {min(8, round($offset / $::trunk_step))}]
  if {$change <= 0} break
  foreach tap $taps {
    for {set stage 0} {$stage < $change} {incr stage} {
      ::insert_trunk_buffer $::trunk_block $::trunk_buffer [$tap findITerm A] $added $stage
    }
  }
  incr added $change
}

source [file join [file dirname [info script]] .. cts_repair.tcl]
