# ROUTED REPAIR (ECO)
# Sourced before the filler cells go in (PRE_FILLCELL_TCL), on the detailed
# routed database. The design is extracted and timed at both corners, and
# the figures and the router's leftover violations go to route_eco.rpt.
# With ECO_REPAIR = 1, slew and load limits and hold below the margin are
# repaired by resizing and delay cells, legalized with every other cell held
# in place, and the nets whose pins changed or moved are routed again. On
# the partition that routing did not converge (604,786 violations 30% into
# its first iteration, since the router took up every net again), so the
# repair is off by default.

set block [ord::get_db_block]
set ::eco_report [open $::env(REPORTS_DIR)/route_eco.rpt w]
proc eco_say {text} {
  puts $::eco_report $text
  flush $::eco_report
  utl::info FLW 950 $text
}

proc eco_extract {} {
  set rules [expr {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne "" ?
    $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $::env(RESULTS_DIR)/route_eco.spef
  write_spef $spef
  read_spef $spef
}

# The SDC is read again with the tree built, as after the tree stage, so that
# the port budgets count from the registers' mean clock arrival.
proc eco_time {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  eco_extract
}

proc eco_status {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  eco_say [format "%s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
    $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

# DRC LEFT BY THE ROUTER
# The router stops after a set number of iterations, and the signal nets of
# any violation it leaves are routed again below.
set drc_nets [dict create]
set drc_count 0
set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" $line]} { incr drc_count }
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set drc_nets $name $net }
  }
}
close $drc_report

eco_time
lassign [eco_status "routed"] setup hold slew cap
eco_say "Router's violations left: $drc_count, on [dict size $drc_nets] signal nets"
# Hold is repaired to this margin (ps) over the routed, extracted netlist.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) != 1} {
  eco_say "Repair is off."
} elseif {$hold >= $eco_hold_margin && $slew == 0 && $cap == 0 && $drc_count == 0} {
  eco_say "Nothing to repair."
} else {
  # Every cell's place and master before the edits.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 15 -cap_margin 15
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

  # Only new and resized cells may move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # The nets of every new, moved or resized cell are routed again.
  set touched $drc_nets
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  eco_say "Cells new, moved or resized: $changed; nets routed again: [dict size $touched]"
  global_connect
  global_route -end_incremental

  set drt_args {}
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 {*}$drt_args
  if {![design_is_routed]} {
    error "ECO routing left nets unrouted."
  }
  eco_time
  eco_status "after repair"
}
close $::eco_report
