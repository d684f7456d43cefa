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

proc grt_long_nets {limit_um max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set limit [expr {round($limit_um * $dbu)}]
  channel_path::read_floorplan $block
  set added 0
  set new_insts {}
  set started 0
  set detour_slack $::env(LONG_NET_DETOUR_SLACK_PS)
  for {set round 1} {$round <= 8} {incr round} {
    set work {}
    set longest 0
    set detours 0
    foreach net [$block getNets] {
      set cand [channel_path::candidate $net $max_loads]
      if {![llength $cand]} continue
      lassign $cand driver loads
      lassign [channel_path::measure $driver $loads] dx dy items worst far
      if {$worst <= $limit} continue
      lassign $far fterm fx fy
      set manhattan [expr {abs($fx - $dx) + abs($fy - $dy)}]
      if {$worst > $manhattan + $dbu} {
        # From one channel to another: split by the spine only where the
        # direct route is itself over the limit and the detour costs no
        # timing that matters.
        if {$manhattan <= $limit || [grt_driver_slack $driver] < $detour_slack} continue
        incr detours
      }
      lappend work $net
      set longest [expr {max($longest, $worst)}]
    }
    utl::info FLW 949 [format "Long nets, round %d: %d over %.0f um on their path (%d of them between channels), longest %.1f um" \
      $round [llength $work] $limit_um $detours [expr {double($longest) / $dbu}]]
    if {![llength $work]} break
    if {$round == 8} {
      utl::error FLW 952 "Long nets: [llength $work] nets still over $limit_um um after seven rounds."
    }
    if {!$started} {
      global_route -start_incremental
      set started 1
    }
    foreach net $work {
      set name "long_net_$added"
      while {[$block findInst $name] ne "NULL"} { incr added; set name "long_net_$added" }
      channel_path::split_net $net $master $name
      lappend new_insts [$block findInst $name]
      incr added
    }
  }
  if {!$started} return
  # Only the new buffers move.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_insts {
    set loc [$inst getLocation]
    utl::info FLW 950 [format "Long nets: %s legalized at (%.2f, %.2f)" [$inst getName] \
      [expr {double([lindex $loc 0]) / $dbu}] [expr {double([lindex $loc 1]) / $dbu}]]
  }
  global_connect
  global_route -end_incremental
  utl::info FLW 951 "Long nets: $added buffers added"
}

grt_long_nets $::env(LONG_NET_UM) 8
estimate_parasitics -global_routing
# The stage's guides were written before this hook: write them again.
write_guides $::env(RESULTS_DIR)/route.guide
