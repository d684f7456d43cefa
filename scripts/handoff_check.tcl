proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# A failed step is reported and the session goes on, so that one bad view
# does not hide the faults of the others.
proc step {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "RESULT error $name [string map {"\n" " "} $message]"
    return 0
  }
  return 1
}

# KIT LIBRARIES
puts "RESULT phase kit"
foreach liberty $::env(HANDOFF_KIT_LIBERTY) {
  step kit [list read_liberty $liberty]
}

# HAND-OFF VIEWS
# The partition's timing view stands in for it in a top's netlist.
puts "RESULT phase blocks"
foreach liberty $::env(HANDOFF_BLOCK_LIBERTY) {
  step blocks [list read_liberty $liberty]
}

puts "RESULT phase netlist"
set level $::env(HANDOFF_LEVEL)
step netlist [list read_verilog $::env(HANDOFF_NETLIST)]
if {![step netlist [list link_design $level]]} {
  puts "RESULT done"
  exit
}
foreach block $::env(HANDOFF_BLOCKS) {
  set instances {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $block" *] {
    if {[get_property $cell liberty_cell] ne ""} {
      lappend instances [get_full_name $cell]
    }
  }
  puts "RESULT blocks $block [llength $instances] [lsort $instances]"
}

# The level's own timing view is read after the link, so that its cell
# cannot stand in for the netlist's module of the same name. The view has the
# supplies as inputs, which the netlist leaves out.
puts "RESULT phase view"
if {[step view [list read_liberty $::env(HANDOFF_VIEW)]]} {
  set view_pins {}
  foreach cell [get_lib_cells -quiet */$level] {
    if {[get_property $cell filename] ne $::env(HANDOFF_VIEW)} continue
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin has_members] && ![$pin is_pwr_gnd]} {
        lappend view_pins "[get_name $pin]:[get_property $pin direction]"
      }
    }
  }
  set ports [lmap port [get_ports *] {string cat [get_name $port]:[get_property $port direction]}]
  set missing [lmap port $ports {expr {$port in $view_pins ? [continue] : $port}}]
  set supplies [lmap supply $::env(HANDOFF_SUPPLIES) {string cat $supply:input}]
  set extra [lmap pin $view_pins {expr {$pin in $ports || $pin in $supplies ? [continue] : $pin}}]
  puts "RESULT view [llength $view_pins] [llength $ports] [llength $missing] [llength $extra] [lrange $missing 0 2] [lrange $extra 0 2]"
}

# PARASITICS
# Drivers of nets with no load have no parasitics in any extraction, so only
# loaded nets count.
puts "RESULT phase parasitics"
if {[step parasitics [list read_spef $::env(HANDOFF_SPEF)]]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set listed -1
  set unannotated {}
  foreach line $annotation {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name -> listed] || $name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [$driver net] : [get_nets -quiet $name]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > [llength $driver]} {
      lappend unannotated $name
    }
  }
  puts "RESULT parasitics $listed [llength $unannotated] [lrange $unannotated 0 2]"
}

# CONSTRAINTS
puts "RESULT phase constraints"
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
step constraints [list read_sdc $::env(HANDOFF_SDC)]
puts "RESULT clocks [llength [all_clocks]] [lmap clock [all_clocks] {get_name $clock}]"

# SETUP CHECKS
# One category at a time, each with its count of objects.
puts "RESULT phase checks"
set categories {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
foreach category $categories {
  set flags [lmap other $categories {expr {$other eq $category}}]
  set objects {}
  foreach fault [sta::check_timing_cmd {*}$flags] {
    lappend objects {*}[lrange $fault 1 end]
  }
  set found($category) $objects
  puts "RESULT setup_check $category [llength $objects] [lrange $objects 0 2]"
}

# An input without a delay is bounded when some constrained path starts at it
# (the asynchronous resets under their set_max_delay).
set unbounded {}
foreach name $found(no_input_delay) {
  if {![llength [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]]} {
    lappend unbounded $name
  }
}
puts "RESULT unbounded_inputs [llength $unbounded] [lrange $unbounded 0 2]"

# An endpoint that not even an unconstrained path reaches is left untimed by
# the SDC's own false paths (the scan inputs in functional mode). One that an
# unconstrained path reaches lacks a constraint.
set untimed {}
set unconstrained {}
foreach name $found(unconstrained_endpoints) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  if {[llength [find_timing_paths -to $pin -unconstrained -path_delay min_max -group_path_count 1]]} {
    lappend unconstrained $name
  } else {
    lappend untimed $name
  }
}
puts "RESULT untimed_endpoints [llength $untimed] [lrange $untimed 0 2]"
puts "RESULT unconstrained_endpoints [llength $unconstrained] [lrange $unconstrained 0 2]"

# SLACK
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts "RESULT slack $check [picoseconds $worst] [picoseconds $total]"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $::env(HANDOFF_OUT)/$check.rpt
}
report_checks -unconstrained -path_delay max -group_path_count 5 > $::env(HANDOFF_OUT)/unconstrained.rpt

puts "RESULT done"
