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

# Setup is brought to this margin (ps) where it falls short.
set margin 5
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$setup_before >= $margin} {
  puts "ECO: setup meets the margin of $margin ps, nothing to do"
  exit
}

# SWAPS ON THE WORST PATH
# repair_timing's swap-only sequence stops with a segmentation fault on this
# database, so the worst path's RVT cells are swapped to LVT here, one at a
# time from the endpoint back, until setup meets the margin.
set swapped 0
for {set round 0} {$round < 50 && [worst_slack -max] < $margin} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set candidate ""
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    if {[regexp {^(.*)_R$} $master -> stem] && [get_lib_cells -quiet */${stem}_L] ne ""} {
      set candidate [list [get_full_name $inst] $master ${stem}_L]
      break
    }
  }
  if {$candidate eq ""} break
  lassign $candidate name from to
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  puts "ECO swap: $name $from -> $to, setup now [format %.1f [worst_slack -max]] ps"
  incr swapped
}

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "ECO after: setup %.1f ps, hold %.1f ps, %d cells swapped" $setup_after $hold_after $swapped]
if {$hold_after < 0} {
  error "ECO: the swaps broke hold"
}
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
