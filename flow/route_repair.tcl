# ROUTING REPAIR
# Detailed routing stops after DETAILED_ROUTE_END_ITERATION iterations and
# can leave a few violations. The signal nets named in the router's report
# lose their wires and are routed again from their guides, with every other
# wire in place. The repair starts from the router's own database each time,
# so that it can run again, and writes the stage's result, 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# NETS IN THE REPORT
set block [ord::get_db_block]
set nets {}
set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source]} {
      continue
    }
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "Routing repair: net $name of the router's report is not in the database"
    }
    if {[$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
close $report
puts "Routing repair: $markers violations in the router's report, [llength $nets] signal nets"

if {$markers == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {[llength $nets] == 0} {
  error "Routing repair: the violations name no signal net"
}

# REROUTE
foreach net $nets {
  puts "Routing repair: rerouting [$net getName]"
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt {*}$arguments -verbose 1

set remaining 0
set report [open $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr remaining
  }
}
close $report
if {$remaining > 0} {
  error "Routing repair: $remaining violations remain, see 5_4_route_repair_drc.rpt"
}
if {![design_is_routed]} {
  error "Routing repair: the design has unrouted nets"
}
puts "Routing repair: no violation remains"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
