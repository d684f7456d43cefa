source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The sign-off SDC sets every port delay against the register nearest the
# mean clock arrival of the built tree, which it picks when it is read. Read
# it with the wires' delays at every corner, so that one reference pin serves
# them all, and write back what it set as plain numbers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written

# Each SRAM's Liberty is read once for every corner, so write_sdc repeats its
# derates for each copy. Keep the first of each.
set stream [open $written]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set seen {}
set stream [open $::env(HANDOFF_SDC) w]
foreach line $lines {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  puts $stream $line
}
close $stream
file delete $written
