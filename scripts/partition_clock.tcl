# PARTITION CLOCK ARRIVALS
# For a top's final database at one corner, with the sign-off run's
# parasitics and the functional SDC: the clk arrival at each partition's clk
# pin, each partition's mean register arrival (the pin plus the partition's
# internal latency, midway between the minimum and maximum clock tree path of
# its timing view at that corner), the spread of those means (the skew
# between partitions) and the mean arrival over the top's own registers. Run
# through the flow's 'run' target with CORNERS set to the one corner, and
# with these set:
#   CLOCK_CORNER  slow or fast, the corner loaded
#   CLOCK_SPEF    the corner's SPEF
#   CLOCK_SDC     the functional mode's SDC
# A partition without an arrival, or a view without its clock tree paths,
# fails the run.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CLOCK_CORNER)

# The partition view of the corner, as the flow lists it.
set lib_var [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
set latency ""
foreach lib $::env($lib_var) {
  if {![regexp "/fdeq_part_${corner}\\.lib$" $lib]} continue
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      puts "FAIL clock: $lib gives no $kind"
      exit 1
    }
    lappend times $value
  }
  set latency [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e-12}]
}
if {$latency eq ""} { puts "FAIL clock: no fdeq_part_${corner}.lib in $lib_var"; exit 1 }

set all [::clock_arrival::latencies [::clock_arrival::macros]]
set total 0.0
set count 0
dict for {pin corners} [dict get $all clk] {
  set total [expr {$total + [dict get $corners $corner]}]
  incr count
}
set mean [expr {$total / $count}]

set pins {}
set registers {}
foreach cell [get_cells -quiet -filter "ref_name == fdeq_part" *] {
  set name [get_full_name $cell]
  set pin [sta::find_pin "$name/clk"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} { puts "FAIL clock: no clk arrival at $name/clk"; exit 1 }
  set arrival [dict get $arrivals clk $corner]
  lappend pins $arrival
  lappend registers [expr {$arrival + $latency}]
  puts [format "clock %s %s: pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" $corner $name \
    [expr {$arrival * 1e12}] [expr {($arrival + $latency) * 1e12}] [expr {($arrival + $latency - $mean) * 1e12}]]
}
if {![llength $pins]} { puts "FAIL clock: no fdeq_part instance"; exit 1 }
set low [tcl::mathfunc::min {*}$registers]
set high [tcl::mathfunc::max {*}$registers]
puts [format "clock %s: top's %d clk registers mean %.1f ps; %d partition pins %.1f to %.1f ps; partition internal latency %.1f ps; partitions' registers %.1f to %.1f ps, skew between partitions %.1f ps, %+.1f to %+.1f ps from the top's mean" \
  $corner $count [expr {$mean * 1e12}] [llength $pins] [expr {[tcl::mathfunc::min {*}$pins] * 1e12}] \
  [expr {[tcl::mathfunc::max {*}$pins] * 1e12}] [expr {$latency * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
  [expr {($high - $low) * 1e12}] [expr {($low - $mean) * 1e12}] [expr {($high - $mean) * 1e12}]]
