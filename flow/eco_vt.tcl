# ROUTED SETUP REPAIR
# Run on the final database, timed as sign-off times it: the functional
# mode's SDC, propagated clocks and the extracted parasitics at both corners.
# Only threshold-voltage swaps are made. They keep every cell's footprint and
# pins, so placement and routing stay as they are and only the GDS is
# written again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb eco_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read: read it again with the wires' delays.
read_sdc $::env(RESULTS_DIR)/eco_func.sdc

# Setup is brought to this margin (ps) where it falls short: 5 ps, or
# ECO_SETUP_MARGIN_PS where the level sets it.
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 5}]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slews_before [sta::max_slew_violation_count]
puts [format "ECO before: setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $setup_before $hold_before $slews_before]
if {$setup_before >= $margin && $slews_before == 0} {
  puts "ECO: setup meets the margin of $margin ps and no slew limit is broken, nothing to do"
  exit
}

# SWAPS ON THE WORST PATH
# repair_timing's swap-only sequence stops with a segmentation fault on this
# database, so the worst path's cells are swapped to a faster threshold
# voltage here (RVT to LVT, else to SLVT; LVT to SLVT), from the endpoint
# back. The worst path is taken over all path groups. A swap that does not
# raise the worst setup slack, or that takes hold below the lesser of its
# value before the repair and the hold floor, is undone, and the repair stops
# when no cell on the worst path helps.
set hold_floor [expr {min($hold_before, 2.0)}]
set faster {R {L SL} L {SL}}
set swapped 0
while {[worst_slack -max] < $margin} {
  set worst [worst_slack -max]
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set improved 0
  foreach point [lreverse [get_property $path points]] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_(R|L)$} $master -> stem flavour]} continue
    set name [get_full_name $inst]
    foreach target [dict get $faster $flavour] {
      if {[get_lib_cells -quiet */${stem}_$target] eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */${stem}_$target] 0]
      if {[worst_slack -max] > $worst && [worst_slack -min] >= $hold_floor} {
        puts "ECO swap: $name $master -> ${stem}_$target, setup now [format %.1f [worst_slack -max]] ps"
        incr swapped
        set improved 1
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    if {$improved} break
  }
  if {!$improved} {
    puts "ECO: no swap on the worst path raises its slack"
    break
  }
}

# SWAPS AT SLEW VIOLATIONS
# A pin over its slew limit gets a faster threshold voltage at the driver of
# its net, which drives harder from the same footprint. A swap is kept only if
# fewer pins are over their limit, setup does not fall, and hold stays at or
# above the floor.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  if {![llength $pins] && [sta::max_slew_violation_count]} {
    error "ECO: no slew violator read from the report, the count is [sta::max_slew_violation_count]"
  }
  return $pins
}
foreach pin_name [slew_violators] {
  set count [sta::max_slew_violation_count]
  if {$count == 0} break
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_(R|L)$} $master -> stem flavour]} continue
  set setup_now [worst_slack -max]
  foreach target [dict get $faster $flavour] {
    if {[get_lib_cells -quiet */${stem}_$target] eq ""} continue
    replace_cell $inst [lindex [get_lib_cells */${stem}_$target] 0]
    if {[sta::max_slew_violation_count] < $count && [worst_slack -max] >= $setup_now
        && [worst_slack -min] >= $hold_floor} {
      puts "ECO swap: [get_full_name $inst] $master -> ${stem}_$target for the slew at $pin_name"
      incr swapped
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
}
set slews_after [sta::max_slew_violation_count]

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "ECO after: setup %.1f ps, hold %.1f ps, %d pins over their slew limit, %d cells swapped" \
  $setup_after $hold_after $slews_after $swapped]
if {$swapped == 0} {
  puts "ECO: nothing changed, the database stays as it is"
  exit
}
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "ECO: the swaps made hold worse"
}
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
