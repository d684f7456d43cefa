proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# LIBRARIES AND NETLISTS
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design $::env(FLAT_TOP)

set partitions [get_cells -quiet -filter "ref_name == $::env(FLAT_PART)" *]
set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
}
set partition_names [lsort $partition_names]
puts "RESULT partitions [llength $partition_names] $partition_names"
if {![llength $partition_names]} {
  error "no instance of $::env(FLAT_PART) in $::env(FLAT_TOP)"
}

# PARASITICS
# A partition's SPEF names its own nets, so it is read once for every instance
# under that instance's path.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $partition_names {
    read_spef -path $name $::env(FLAT_PART_SPEF)
  }
}

# CONSTRAINTS
set sta_recovery_removal_checks_enabled 1
set clock_tree_built [expr {!$::env(FLAT_IDEAL_CLOCKS)}]
source $::env(FLAT_SDC)
source $::env(FLAT_PART_DERATES)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers of nets with no load have no parasitics in any extraction, so only
# loaded nets count.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  report_parasitic_annotation -report_unannotated > $::env(FLAT_OUT)/annotation.rpt
  set stream [open $::env(FLAT_OUT)/annotation.rpt]
  set annotation [split [read $stream] "\n"]
  close $stream
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
    error "report_parasitic_annotation printed no count of unannotated drivers"
  }
  set unannotated {}
  foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > [llength [get_pins -quiet $name]]} {
      lappend unannotated $name
    }
  }
  puts "RESULT unannotated [llength $unannotated] $listed [lrange $unannotated 0 2]"
}

# SLACK
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts "RESULT $check [picoseconds $worst] [picoseconds $total]"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $::env(FLAT_OUT)/$check.rpt
}

# CLOCK ARRIVAL
# The late arrival of the active edge at every edge-triggered register, over
# the flat design, with the top's registers and the partitions' apart.
set unclocked {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrivals {}
  foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : [lindex [$clock waveform] 1]}]
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
      set pin_name [get_full_name $pin]
      set arrival [get_property $pin $property]
      if {$arrival eq "" || [string match *INF* $arrival]} {
        lappend unclocked $pin_name
        continue
      }
      set level top
      foreach partition $partition_names {
        if {[string first "$partition/" $pin_name] == 0} {
          set level partition
          break
        }
      }
      set latency [expr {[sta::time_ui_sta $arrival] - $edge_time}]
      set register_latency([get_full_name [$pin instance]]) $latency
      lappend arrivals [list $level $latency $pin_name]
    }
  }
  if {![llength $arrivals]} {
    puts "RESULT clock $name 0"
    continue
  }
  set sorted [lsort -real -index 1 $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set fields [list [llength $arrivals] [picoseconds [lindex $earliest 1]] [picoseconds [lindex $latest 1]]]
  foreach level {top partition} {
    set count 0
    set sum 0.0
    foreach arrival $arrivals {
      if {[lindex $arrival 0] eq $level} {
        incr count
        set sum [expr {$sum + [lindex $arrival 1]}]
      }
    }
    lappend fields $count [expr {$count ? [picoseconds [expr {$sum / $count}]] : "none"}]
  }
  puts "RESULT clock $name $fields [lindex $earliest 2] [lindex $latest 2]"
}
set registers [llength [all_registers -edge_triggered -clock_pins]]
puts "RESULT unclocked [llength $unclocked] $registers [lrange $unclocked 0 2]"

# INTERFACE PATHS
# Paths into and out of the partitions, from and to the top's registers and
# ports, which neither level's own timing sees whole. The skew is the launch
# register's clock arrival less the capture register's.
foreach {direction pin_direction} {into input out_of output} {
  set pins [get_pins -of_objects $partitions -filter "direction == $pin_direction"]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set worst [lindex $ends 0]
      set start [get_property $worst startpoint]
      set end [get_property $worst endpoint]
      set skew n/a
      set launch [get_full_name [$start instance]]
      set capture [get_full_name [$end instance]]
      if {[info exists register_latency($launch)] && [info exists register_latency($capture)]} {
        set skew [picoseconds [expr {$register_latency($launch) - $register_latency($capture)}]]
      }
      set fields [list [picoseconds [$worst slack]] $skew [get_full_name $start] [get_full_name $end]]
      report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 2 \
        > $::env(FLAT_OUT)/${direction}_partitions_$check.rpt
    } else {
      set fields none
    }
    puts "RESULT interface $direction $check $fields"
  }
}

puts "RESULT done"
