# SPINE FLIGHTS
# Delay per um of the spine's longest register-to-register flights, at one
# corner, from a top's final database, the sign-off run's parasitics and the
# functional mode's SDC. Run through the flow's 'run' target with CORNERS set
# to the one corner, so that the flow reads that corner's Liberty (cells,
# SRAMs and the partition's view), and with these set:
#   FLIGHT_SPEF    the corner's SPEF
#   FLIGHT_SDC     the functional mode's SDC
#   FLIGHT_PREFIX  the top's instance prefix ("" at P = 6, "top." at P = 8)
#   FLIGHT_COLUMNS the number of columns (P / 2)
#   FLIGHT_OUT     a folder for the path reports
# For each flight the worst path to each capturing register is reported, and
# of these the one whose two registers lie farthest apart (Manhattan distance
# between their centres) is the flight. Its wire delay (data arrival at D less
# the arrival at the launching register's output, buffers and any logic on
# the way included) is divided by that distance. Any flight without a path, or a report
# that does not parse, fails the run.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(FLIGHT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLIGHT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(FLIGHT_PREFIX)
set last [expr {$::env(FLIGHT_COLUMNS) - 1}]
file mkdir $::env(FLIGHT_OUT)

proc centre {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ ""} $name]] }
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { puts "FAIL flight: no instance $name"; exit 1 }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The east output registers take the name of the output port they drive,
# without the wrapper's prefix.
# Registers whose name, read without escapes, starts with a literal prefix.
# Names hold brackets, which a pattern would take as a set.
set all_cells [get_cells *]
proc registers {literal} {
  set found {}
  foreach cell $::all_cells {
    if {[string first $literal [string map {\\ ""} [get_full_name $cell]]] == 0} { lappend found $cell }
  }
  return $found
}

set flights [list \
  bins "${prefix}bin_lanes.west_data\[" "${prefix}bin_lanes.column\[$last\].data\[" \
  folded_bins "${prefix}fold_lanes.column\[0\]." "fold_out_data\[" \
  errors "${prefix}error_lanes.east_data\[" "${prefix}error_lanes.column\[0\].spine_data\["]

set failed 0
foreach {name from to} $flights {
  set from_cells [registers $from]
  set to_cells [registers $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    puts "FAIL flight $name: [llength $from_cells] launching and [llength $to_cells] capturing registers for $from -> $to"
    incr failed
    continue
  }
  # The worst path to each capturing register; the flight is the longest of
  # them, from its launching to its capturing register.
  set report $::env(FLIGHT_OUT)/$name.rpt
  report_checks -from $from_cells -to $to_cells -path_delay max -group_path_count [llength $to_cells] \
    -endpoint_path_count 1 -format full -digits 2 > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set longest ""
  set paths 0
  set unparsed 0
  foreach path_text [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
    incr paths
    if {![regexp {^(\S+)} $path_text -> start] || ![regexp -line {^Endpoint: (\S+)} $path_text -> end]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $path_text -> arrival]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path_text -> slack]} {
      incr unparsed
      continue
    }
    # The launching register's clock pin and output, as the report names them.
    set pins {}
    foreach line [split $path_text "\n"] {
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time pin] && [string first "$start/" $pin] == 0} {
        lappend pins [string range $pin [string length "$start/"] end] $time
      }
    }
    if {![dict exists $pins CLK] || !([dict exists $pins QN] || [dict exists $pins Q])} {
      incr unparsed
      continue
    }
    set launch [dict get $pins CLK]
    set output [expr {[dict exists $pins QN] ? [dict get $pins QN] : [dict get $pins Q]}]
    lassign [centre $start] x0 y0
    lassign [centre $end] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$longest ne "" && $distance <= [lindex $longest 2]} continue
    set longest [list $start $end $distance $launch $output $arrival $slack]
  }
  if {$unparsed || $longest eq ""} {
    puts "FAIL flight $name: $unparsed of $paths paths in $report do not parse"
    incr failed
    continue
  }
  lassign $longest start end distance launch output arrival slack
  set wire [expr {$arrival - $output}]
  puts [format "flight %s: longest of %d paths, %s -> %s, %.1f um, clock-to-output %.1f ps, wire %.1f ps (%.1f ps per 100 um), from the clock edge %.1f ps, slack %.1f ps" \
    $name $paths $start $end $distance [expr {$output - $launch}] $wire [expr {$wire / $distance * 100}] \
    [expr {$arrival - $launch}] $slack]
}
if {$failed} { puts "flights: $failed failed"; exit 1 }
puts "flights: [expr {[llength $flights] / 3}] measured"
