# ROUTED SLEW REPAIR (the P = 8 top, after flow/eco_vt.tcl): A TRIAL, NOT IN
# THE BUILD. Neither make nor CI runs it. It was run once by hand on the final
# P = 8 database of commit e930f4a (run record "Reset register build"):
#
#   make -C build/flow -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/fdeq_top/config.mk \
#     FLOW_VARIANT=p8 NUM_CORES=7 run RUN_SCRIPT=flow/fdeq_top/eco_slew.tcl
#
# There it resized place13751 from BUFx2 to BUFx5 for the OR5 input
# _19727_/E of the centre tap-response OR (392.6 ps at SS against 320 ps,
# 115 um from the buffer along the spine, a net that the long-net split at
# global route, flow/fdeq_top/grt_slew.tcl, leaves whole below 120 um). The
# detailed route of the two nets took 37 minutes at 7 threads, and on the new
# extraction one pin was still over its slew limit (setup +11.1 ps, hold
# +23.5 ps), so the build keeps the flow's database and the miss is listed.
# The layout of commit 3d49ac1, whose long-net split also measures slew
# (flow/fdeq_top/grt_slew.tcl), has no pin over its slew limit and does not
# need it.
#
# What it does: a pin that is still over its slew limit, timed as sign-off
# times it, gets a larger buffer at the driver of its net, where that driver
# is a buffer: the smallest size of the same threshold voltage that takes the
# pin under its limit on the old parasitics without lowering setup or taking
# hold below the floor. The resized buffer alone is legalized, with every
# other cell held, and the nets on its pins lose their wires and are routed
# again from their guides, with every other wire in place. Fill is placed
# again, and the database, its DEF, netlist and parasitics are written anew.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb eco_func.sdc
proc read_final_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  read_sdc $::env(RESULTS_DIR)/eco_func.sdc
}
read_final_parasitics

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  if {![llength $pins] && [sta::max_slew_violation_count]} {
    error "ECO slew: no slew violator read from the report, the count is [sta::max_slew_violation_count]"
  }
  return $pins
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slews_before [sta::max_slew_violation_count]
puts [format "ECO slew before: setup %.1f ps, hold %.1f ps, %d pins over their slew limit" \
  $setup_before $hold_before $slews_before]
if {$slews_before == 0} {
  puts "ECO slew: no pin over its slew limit, nothing to do"
  exit
}

# SIZES
set hold_floor [expr {min($hold_before, 2.0)}]
set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f}
set block [ord::get_db_block]
set resized {}
foreach pin_name [slew_violators] {
  set count [sta::max_slew_violation_count]
  if {$count == 0} break
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    puts "ECO slew: $pin_name has no driving pin, left"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    puts "ECO slew: the driver of $pin_name, [get_full_name $inst] ($master), is no buffer, left"
    continue
  }
  set setup_now [worst_slack -max]
  set kept 0
  foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
    set target BUFx${larger}_ASAP7_75t_$flavour
    if {[get_lib_cells -quiet */$target] eq ""} continue
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    if {[sta::max_slew_violation_count] < $count && [worst_slack -max] >= $setup_now
        && [worst_slack -min] >= $hold_floor} {
      puts "ECO slew: [get_full_name $inst] $master -> $target for the slew at $pin_name"
      lappend resized [get_full_name $inst]
      set kept 1
      break
    }
  }
  if {!$kept} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    puts "ECO slew: no buffer size mends $pin_name, left"
  }
}
if {![llength $resized]} {
  puts "ECO slew: nothing changed, the database stays as it is"
  exit
}

# LEGALIZATION
# Fill comes out, every cell but the resized ones is held, and the detailed
# placement moves only those.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized [$inst getName]] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set nets {}
foreach name $resized {
  set inst [$block findInst $name]
  set loc [$inst getLocation]
  puts [format "ECO slew: %s at (%.3f, %.3f)" $name [expr {[lindex $loc 0] / 1000.0}] [expr {[lindex $loc 1] / 1000.0}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
}
foreach net $nets {
  puts "ECO slew: rerouting [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_propagated_clock [all_clocks]
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_slew_drc.rpt {*}$arguments -verbose 1
set remaining 0
set report [open $::env(REPORTS_DIR)/6_eco_slew_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr remaining
  }
}
close $report
if {$remaining > 0} {
  error "ECO slew: $remaining routing violations remain, see 6_eco_slew_drc.rpt"
}
if {![design_is_routed]} {
  error "ECO slew: the design has unrouted nets"
}

# FILL AND VIEWS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
read_final_parasitics
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set slews_after [sta::max_slew_violation_count]
puts [format "ECO slew after: setup %.1f ps, hold %.1f ps, %d pins over their slew limit, %d buffers resized" \
  $setup_after $hold_after $slews_after [llength $resized]]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
