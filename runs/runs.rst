Runs
====

Every run is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty,
scan flops and clock gates. Slack is in ps. Up to the placement records the
clocks are ideal with placement parasitics. From the tree trial on, clocks
are propagated, with the router's parasitics at global route and extracted
ones in the final report. The DRC column gives the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Netlist
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Core area, utilization
   * - ``part_first_placement``
     - partition
     - first RTL, 68,049 cells
     - placed, no setup repair
     - -210.3
     - -59,988
     - -1.9
     - not run
     - not run
     - 22,317 um2, 58.4%
   * - ``part_setup_repair``
     - partition
     - first RTL
     - resized and repaired
     - -115.1
     - -30,279
     - not measured
     - not run
     - not run
     - 24,170 um2, 54%
   * - ``part_booth_rtl``
     - partition
     - Booth RTL, 51,113 cells
     - placed
     - +17.9
     - 0
     - -1.9
     - not run
     - not run
     - 24,170 um2, 43.6%
   * - ``part_placement``
     - partition
     - Booth RTL
     - placed
     - +23.7
     - 0
     - -1.9
     - not run
     - not run
     - 18,813 um2, 55.9%
   * - ``top_placement``
     - top, P = 6
     - 11,275 cells
     - placed
     - +58.8
     - 0
     - +1.4
     - not run
     - not run
     - 141,231 um2 core, die 441.72 x 323.46 um
   * - ``part_cts_trial``
     - partition
     - Booth RTL
     - clock tree and global route
     - -0.6
     - -0.6
     - +12.6 (FF)
     - 0
     - not run
     - 18,813 um2, 59%
   * - ``first_full_pass``
     - partition
     - frozen RTL, 52,478 cells, scan stitched
     - detailed route, final
     - +3.6 at global route
     - 0 at global route
     - +20.0 at global route
     - 0
     - 20 (router)
     - 18,813 um2, 59% at global route
   * - ``first_full_pass``
     - top, P = 6
     - frozen RTL, 11,841 cells of its own
     - detailed route, final
     - -1.23 (final report)
     - -2.64 (final report)
     - +14.2 at global route
     - 0
     - 0 (router)
     - 141,231 um2 core
   * - ``second_full_pass``
     - partition
     - frozen RTL, 52,478 cells, scan stitched
     - detailed route, final, whole sign-off
     - -2.7 (sign-off, SS)
     - -2.7
     - +6.1 (sign-off)
     - 0
     - 1 (sign-off routing)
     - 18,813 um2, 59.06% final
   * - ``second_full_pass``
     - top, P = 6
     - frozen RTL, 11,841 cells of its own
     - detailed route, final, whole sign-off
     - -9.2 (sign-off, SS)
     - -14.6
     - met (sign-off)
     - 0
     - 0 (router)
     - 141,231 um2 core
   * - ``third_full_pass``
     - partition
     - frozen RTL, 52,456 cells, scan stitched
     - detailed route, final, routed repair, whole sign-off
     - +11.7 (sign-off, SS)
     - 0
     - +14.5 (sign-off)
     - 0
     - 0 (sign-off routing)
     - 18,813 um2, 59.32% final
   * - ``third_full_pass``
     - top, P = 6
     - frozen RTL, 11,841 cells of its own
     - detailed route, final, whole sign-off
     - -17.7 (sign-off, SS)
     - -108.3 (sign-off, SS)
     - -5.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 141,231 um2 core
   * - ``fourth_full_pass``
     - top, P = 6
     - frozen RTL, 11,841 cells of its own, 19,130 placed
     - detailed route, final, routed repair, whole sign-off
     - +5.2 (sign-off, SS)
     - 0
     - +2.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 141,231 um2 core
   * - ``fifth_full_pass``
     - partition
     - frozen RTL, 57,491 cells at the end
     - ``make signoff`` from a clean checkout, whole sign-off
     - +5.6 (sign-off, SS)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 2 (router and sign-off routing)
     - 18,813 um2 core, 59.31%
   * - ``fifth_full_pass``
     - top, P = 6
     - frozen RTL, 11,841 cells of its own, 18,889 at the end
     - ``make signoff`` from a clean checkout, whole sign-off
     - +6.7 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0 (router)
     - 141,231 um2 core
   * - ``sixth_full_pass``
     - partition
     - frozen RTL
     - from the tree stage, whole sign-off
     - +17.1 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 18,813 um2 core
   * - ``sixth_full_pass``
     - top, P = 6
     - frozen RTL
     - detailed route, cut off by the machine's shutdown
     - +17.2 (global route)
     - 0
     - +19.2 (global route)
     - 0
     - not finished
     - 141,231 um2 core
   * - ``seventh_full_pass``
     - partition
     - frozen RTL, 57,498 cells at the end
     - ``make signoff`` from an empty build folder, whole sign-off
     - +17.1 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 18,813 um2, 59.32%
   * - ``seventh_full_pass``
     - top, P = 6, first build
     - frozen RTL, 20,494 cells at the end
     - ``make signoff`` from an empty build folder, whole sign-off
     - +6.2 (sign-off, SS)
     - 0
     - +28.6 (sign-off, FF)
     - 0
     - 0 (router)
     - 141,231 um2 core
   * - ``seventh_full_pass``
     - top, P = 6, second build (edge strips)
     - frozen RTL, 20,118 cells at the end
     - from the netlist, whole sign-off with ``--record``
     - +6.9 (sign-off, SS)
     - 0
     - +27.6 (sign-off, FF)
     - 0
     - 0 (router)
     - 141,231 um2 core
   * - ``eighth_full_pass``
     - partition, 138.24 um
     - DR-15 RTL, 57,122 cells at the end
     - ``make signoff`` from an empty build folder, whole sign-off and ``--release``
     - +7.5 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 18,518 um2, 60.04%
   * - ``eighth_full_pass``
     - top, P = 6, first build
     - DR-15 RTL
     - from the netlist, sign-off stopped after its first checks
     - +5.7 (routed ECO)
     - 0
     - +25.0 (routed ECO)
     - 0
     - 0 (router), 7 pins over the slew limit
     - 139,247 um2 core
   * - ``eighth_full_pass``
     - top, P = 6, final build (strips obstructed)
     - DR-15 RTL, 18,961 cells at the end
     - from global route, whole sign-off with ``--record`` and ``--release``
     - +14.7 (sign-off, SS)
     - 0
     - +26.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 139,247 um2 core
   * - ``ninth_full_pass``
     - partition, 138.24 um
     - DR-15 RTL, 57,122 cells at the end
     - ``make signoff`` from an empty build folder at one commit, whole sign-off and ``--release``
     - +7.5 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 18,518 um2, 60.04%
   * - ``ninth_full_pass``
     - top, P = 6
     - DR-15 RTL, 18,961 cells at the end
     - same ``make signoff``, whole sign-off and ``--release``
     - +14.7 (sign-off, SS)
     - 0
     - +26.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 139,247 um2 core
   * - ``p8_clock_trunk``
     - top, P = 8
     - DR-15 RTL under the wrapper fdeq_top_p8
     - clock tree, four builds of the trunk
     - +25.5 (build 3), +19.6 (build 4), tree stage
     - 0
     - +38.8, +37.5 (tree stage)
     - not run
     - not run
     - die 586.512 x 321.3 um
   * - ``p8_spine_tracks``
     - top, P = 8
     - DR-15 RTL under the wrapper fdeq_top_p8
     - global route
     - not read
     - not read
     - not read
     - 0
     - not run
     - die 586.512 x 321.3 um
   * - ``release2_candidate``
     - partition, top P = 6, top P = 8
     - DR-15 RTL; 25,104 cells at the end at P = 8
     - all three levels to GDS and sign-off, stage by stage
     - +5.3 (P = 8 sign-off, SS)
     - 0
     - +31.3 (P = 8 sign-off, FF)
     - 0
     - 0 (router)
     - die 586.512 x 321.3 um at P = 8
   * - ``release2_build``
     - partition, top P = 6, top P = 8
     - DR-15 RTL; output registers at their pins, long nets split after
       global routing
     - one ``make signoff`` at b345701 (partition and P = 6 to sign-off),
       then both tops again at 779ca90
     - +6.4 (P = 6 sign-off, SS); -16.3 (P = 8, flow, after the routed
       repair)
     - 0
     - +26.3 (P = 6 sign-off, FF)
     - 0
     - 0 (router)
     - die 438.528 x 321.3 um (P = 6), 586.512 x 321.3 um (P = 8)
   * - ``release2_final``
     - partition, top P = 6, top P = 8
     - fold-lane merge, partition checks armed at reset
     - one ``make signoff`` at a561235, all three levels to sign-off
     - +15.0 (P = 6 sign-off, SS), +6.4 (P = 8 sign-off, SS)
     - 0
     - +24.1 (P = 6 sign-off, FF), +27.4 (P = 8 sign-off, FF)
     - 0
     - 0 (router)
     - die 438.528 x 321.3 um (P = 6), 586.512 x 321.3 um (P = 8)
   * - ``reset_register_build``
     - partition, top P = 6, top P = 8
     - core reset taken from a register on clk, registered output enables
     - all three levels to GDS at e930f4a's RTL, sign-off of each
     - +9.6 (P = 6 sign-off, SS), +10.4 (P = 8 sign-off, SS)
     - 0
     - +21.3 (P = 6 sign-off, FF), +23.3 (P = 8 sign-off, FF)
     - 0
     - 0 (router)
     - die 438.528 x 321.3 um (P = 6), 586.512 x 321.3 um (P = 8)
   * - ``slew_measure_build``
     - top P = 6, top P = 8
     - long-net split also by estimated slew, tops' routed repair at 10 ps
     - both tops to GDS at 3d49ac1 (partition of e930f4a), sign-off of each
     - +11.0 (P = 6 sign-off, SS), +17.9 (P = 8 sign-off, SS)
     - 0
     - +21.0 (P = 6 sign-off, FF), +18.4 (P = 8 sign-off, FF)
     - 0
     - 0 (router)
     - die 438.528 x 321.3 um (P = 6), 586.512 x 321.3 um (P = 8)
