# SLEW REPAIR AT GLOBAL ROUTE: LONG NETS (the top, POST_GLOBAL_ROUTE_TCL)
# The stock repair places its buffers on a net's Steiner tree, which crosses
# the partitions, and the detailed placement then moves each buffer that lands
# over a partition to the nearest free row, in a channel or at the spine's
# edge, up to 90 um from where the repair put it. Nothing measures the nets
# again. In the first P = 8 sign-off two nets so ran 142.6 and 153.6 um
# between buffers, up the centre channel and along the spine's edge, on M2
# and M3, and read 390 and 399 ps of slew at SS against 320 ps; the flow's own
# extraction of the routed database gave the same two figures, although the
# placement repair had split every net at 80 um on its Steiner estimate.
#
# The estimate on the global routes does not find them: on that build's
# global routes, one of the two read 252 ps and the other under 200 ps, while
# a net that read 343 ps there passed once routed. So the nets are measured
# on placed cells along the path that a wire below M7 must take
# (flow/fdeq_top/channel_path.tcl): inside the spine or a channel, straight.
# A net whose path is its Manhattan length and longer than LONG_NET_UM gets a
# buffer halfway along the path to its farthest load, in a channel or in the
# spine, and the split repeats until none is left. On the first P = 8 sign-off
# database 23 nets were over 120 um so measured, up to 176 um; the nets that
# failed were 142.6 and 153.6 um, and others of 164 to 176 um passed.
#
# Length alone does not bound a net's slew: the driver's strength and the
# load count too, and so does the layer that the router takes. In the reset
# register build a BUFx2 drove 116 um of wire down the spine to one OR5 input,
# under the length limit, and read 392.6 ps at SS, because the router took it
# on M2 and M3 (60.4 ohm and 0.298 fF per um with vias and coupling, the most
# of any long top net there). So every net is also measured: its worst load
# slew at the slow corner, timed with the cells' Liberty on a placement
# estimate whose wire has the per-um resistance and capacitance of that worst
# routed net (LONG_NET_WIRE_OHM_UM, LONG_NET_WIRE_FF_UM). A net whose
# estimate is over LONG_NET_SLEW_PS, while its driver's inputs are not, is
# split in the same way, and the split repeats on the halves until no net is
# over. On that build's global-route database this estimate read 387.0 ps
# for the failing net (run record "Slew measure build").
#
# A net between two channels runs by the spine only if buffered: the router
# takes it across a partition on M7 or along a die-edge strip on M6 and M7
# (flow/fdeq_top/grt_strips.tcl), where no buffer can stand. In the second
# P = 8 build one such scan input net, 174 um Manhattan from the centre
# channel's mouth to the east channel, read 334.6 ps of slew on the flow's
# extraction. So a net between channels whose Manhattan length is over the
# limit, and whose driver has at least LONG_NET_DETOUR_SLACK_PS of setup slack
# on the global routes, is split along the path by the spine as well. The new
# buffers are legalized with every other cell held, and their nets are routed
# again incrementally.
source [file join [file dirname [info script]] channel_path.tcl]

# The setup slack (ps) at a net's driver, on the global routes' parasitics.
proc grt_driver_slack {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { utl::error FLW 953 "Long nets: no timing pin $name." }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { return 1e30 }
  return $slack
}

# Each candidate net's worst load slew and its driver's worst input slew (ps)
# at the slow corner, on a placement estimate with the worst-case wire on
# every signal net. The platform's wire values are restored afterwards.
proc grt_net_slews {block max_loads} {
  # The timer's graph is built again, since a buffer that the split made is
  # otherwise read with no input slew and its loads with their old slews.
  sta::network_changed_non_sdc
  set_wire_rc -signal -resistance [expr {$::env(LONG_NET_WIRE_OHM_UM) / 1000.0}] \
    -capacitance $::env(LONG_NET_WIRE_FF_UM)
  estimate_parasitics -placement
  set slews {}
  foreach net [$block getNets] {
    set cand [channel_path::candidate $net $max_loads]
    if {![llength $cand]} continue
    lassign $cand driver loads
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [grt_pin_slew [$iterm getInst] [$iterm getMTerm]])}]
    }
    set input 0.0
    set inst [$driver getInst]
    if {![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [expr {max($input, [grt_pin_slew $inst [$iterm getMTerm]])}]
      }
    }
    dict set slews $net [list $worst $input]
  }
  source $::env(SET_RC_TCL)
  return $slews
}

proc grt_pin_slew {inst mterm} {
  set name "[$inst getName]/[$mterm getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { utl::error FLW 954 "Long nets: no timing pin $name." }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { utl::error FLW 955 "Long nets: no slew at $name ($slew)." }
  return $slew
}

proc grt_long_nets {limit_um max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set limit [expr {round($limit_um * $dbu)}]
  channel_path::read_floorplan $block
  set added 0
  set started 0
  set detour_slack $::env(LONG_NET_DETOUR_SLACK_PS)
  set slew_limit $::env(LONG_NET_SLEW_PS)
  for {set round 1} {$round <= 8} {incr round} {
    set work {}
    set longest 0
    set detours 0
    set slow 0
    set slowest 0.0
    set slews [grt_net_slews $block $max_loads]
    # The first round's driver slacks are read on the global routes; the
    # new buffers of later rounds are not routed yet, so those rounds read
    # them on the placement estimate with the platform's wire.
    if {$round == 1} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
    foreach net [$block getNets] {
      if {![dict exists $slews $net]} continue
      set cand [channel_path::candidate $net $max_loads]
      lassign $cand driver loads
      # A net is over by its own wire only where its driver's inputs are
      # not: a slow input comes from a net before it, which is split first,
      # or from a net that this split does not take (a clock, a port's net
      # or one of more than max_loads loads, which the stock repair keeps to
      # the limit with the platform's wire).
      lassign [dict get $slews $net] slew input
      set over_slew [expr {$slew > $slew_limit && $input <= $slew_limit}]
      lassign [channel_path::measure $driver $loads] dx dy items worst far
      if {$worst <= $limit && !$over_slew} continue
      lassign $far fterm fx fy
      set manhattan [expr {abs($fx - $dx) + abs($fy - $dy)}]
      if {$worst > $manhattan + $dbu} {
        # From one channel to another: split by the spine only where the
        # direct route is itself over the limits and the detour costs no
        # timing that matters.
        if {($manhattan <= $limit && !$over_slew) || [grt_driver_slack $driver] < $detour_slack} continue
        incr detours
      }
      if {$over_slew} {
        incr slow
        set slowest [expr {max($slowest, $slew)}]
      }
      lappend work $net
      set longest [expr {max($longest, $worst)}]
    }
    utl::info FLW 949 [format "Long nets, round %d: %d over %.0f um on their path or %.0f ps of estimated slew (%d of them by slew, the worst %.1f ps; %d between channels), longest %.1f um" \
      $round [llength $work] $limit_um $slew_limit $slow $slowest $detours [expr {double($longest) / $dbu}]]
    if {![llength $work]} break
    if {$round == 8} {
      utl::error FLW 952 "Long nets: [llength $work] nets still over $limit_um um or $slew_limit ps after seven rounds."
    }
    if {!$started} {
      global_route -start_incremental
      set started 1
    }
    set round_insts {}
    foreach net $work {
      set name "long_net_$added"
      while {[$block findInst $name] ne "NULL"} { incr added; set name "long_net_$added" }
      channel_path::split_net $net $master $name
      lappend round_insts [$block findInst $name]
      incr added
    }
    # Only this round's buffers move, so that the next round measures them
    # where they stand.
    array unset new_now
    foreach inst $round_insts { set new_now([$inst getName]) 1 }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new_now([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst $round_insts {
      set loc [$inst getLocation]
      utl::info FLW 950 [format "Long nets: %s legalized at (%.2f, %.2f)" [$inst getName] \
        [expr {double([lindex $loc 0]) / $dbu}] [expr {double([lindex $loc 1]) / $dbu}]]
    }
  }
  if {!$started} return
  global_connect
  global_route -end_incremental
  utl::info FLW 951 "Long nets: $added buffers added"
}

set slack_before [list [worst_slack -max] [worst_slack -min]]
grt_long_nets $::env(LONG_NET_UM) 8
estimate_parasitics -global_routing
set slack_split [list [worst_slack -max] [worst_slack -min]]
utl::info FLW 956 [format "Long nets: worst setup slack %.1f ps before the split and %.1f ps after it, worst hold slack %.1f and %.1f ps, on the global routes" \
  [lindex $slack_before 0] [lindex $slack_split 0] [lindex $slack_before 1] [lindex $slack_split 1]]

# SETUP REPAIR AFTER THE SPLIT
# The split comes after the stage's own timing repair, and it may not leave
# a setup violation on the global routes. In the first build with the slew
# measure it took the P = 8 top's worst setup slack from +11.3 ps to -0.7 ps
# (889 buffers) and the P = 6 top's from +16.8 to +10.3 ps (609). Where it is
# below zero, setup is repaired again to the stage's margin, by sizing,
# threshold voltage and pin swaps only, so that the repair adds or removes no
# buffer; the resized cells are legalized, and the split runs again on the
# nets that this moved or resized. On the P = 8 top this gave +25.1 ps with
# hold unchanged at +33.5 ps. Where setup is still above zero nothing is
# repaired: the same repair took the P = 6 top to +25.3 ps but its hold from
# +20.5 ps to -2.5 ps, and a hold repair after it (56 buffers) took setup to
# -7.6 ps.
if {[lindex $slack_split 0] < 0} {
  # The split's edits leave the estimator's record of changed nets pending,
  # and repair_timing then stops (EST-0104); a full placement estimate clears
  # it before the global routes' estimate is taken again.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  grt_long_nets $::env(LONG_NET_UM) 8
  estimate_parasitics -global_routing
  utl::info FLW 957 [format "Long nets: after the setup repair, worst setup slack %.1f ps, worst hold slack %.1f ps, on the global routes" \
    [worst_slack -max] [worst_slack -min]]
}
# The stage's guides were written before this hook: write them again.
write_guides $::env(RESULTS_DIR)/route.guide
