Sixth full pass
===============

This pass rebuilt the partition from the tree stage and then the whole top,
on the build folder of the fifth pass, after three changes aimed at that
pass's misses (commits 27673d3 and 5a360e8). The partition ran
``make part-gds part-abstract NUM_CORES=11``; the top and both sign-off runs
then ran under ``make -j2 signoff NUM_CORES=11 SIGNOFF_PART_JOBS=4
SIGNOFF_TOP_JOBS=14``. Make redid only the stages whose inputs had changed:
the partition from the tree stage, since flow/cts_repair.tcl had changed,
and the top from its netlist, since its configuration, its flow SDC and the
partition's views had changed. The RTL is commit 44b6ad2's frozen RTL.
Slack is in ps.

Changes from the fifth pass
---------------------------

- Far leaf sinks (flow/cts_repair.tcl): after the tree, the register and
  clock gate pins of a leaf buffer that lie more than 50 um from it get a
  buffer of their own at their centroid. In the partition this split two
  leaves of the gated request clock (4 registers each); at the top it split
  none.
- Long wires at the top (flow/fdeq_top/place_repair.tcl,
  MAX_WIRE_LENGTH = 120): after the stock placement repair, nets longer
  than 120 um are split by buffers. The fifth pass's slew pin sat on a net
  of 140 um at placement.
- Flat input margin at the top (constraints/fdeq_top_flow.sdc): the flow
  times the core clock's inputs 20 ps later than the sign-off SDC, because
  flat timing counts the port budgets from the mean over every register of
  the hierarchy, and the partitions' registers sat 16.78 ps after the top's
  at SS in the fifth pass.
- The routing repair stage (flow/route_repair.tcl) ran in a build for the
  first time. At both levels the router had left no violation, so it
  rerouted nothing.

Partition
---------

From the tree stage to the hand-off views the partition took about 1 h 48
min at 11 threads, 1 h 19 min of it in detailed routing (14,563 violations
after the first iteration, then 1,857, 1,376, 39, 1, 1 and 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - tree, repaired
     - +16.1
     - +13.7
     - two leaves split (4 registers each); 5 hold buffers
   * - global route
     - +10.1
     -
     - no overflow
   * - detailed route, routed repair
     - -1.2, then +17.2
     - +8.8
     - sign-off's functional SDC; 0 router violations; 4 swaps (two
       capture flops to SLVT, two OR3 gates to LVT)
   * - sign-off
     - +17.1 (SS)
     - +8.8 (FF)
     - setup rot_in_valid into back_rotation's multiplicand; hold
       tap_access.host_word[44] into tap_rsp_data[44]

The partition's sign-off run, at 4 threads beside the top's flow, took 45
min and ended ``SIGNOFF PASS fdeq_part: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults``. Lock passed against the locked
limits.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - slack
     - PASS
     - setup +17.1 ps (SS), hold +8.8 ps (FF); output hold +51.9 ps
   * - clocks
     - PASS
     - clock slew 38.16 ps at TT (request_data[41]; fifth pass 63.05 ps);
       port register skew 32.7 ps (SS; fifth pass 23.3 ps), led by
       kill_address[4], which now sits behind the new leaf buffer; clock
       skew 50.5 ps
   * - routing
     - PASS
     - 0 violations, 0 opens, 0 shorts; 291,714 um of wire
   * - electrical
     - PASS
     - worst slew 309.4 ps at SS against 320 ps
   * - ir
     - PASS
     - 0.30% (2.13 mV)
   * - drc
     - PASS
     - 40 of the die's 196 windows; 23,190 markers in 14 rules that stock
       blocks break too
   * - mutants
     - PASS
     - 30 of 30 and 18 of 20 control mutants caught; survivors 107
       (weighted_load stuck at 1) and 110 (the tap access's issue_read
       stuck at 1), as before
   * - every other check
     - PASS or N/A
     -

The fifth pass's two pending rows for the partition (the router's two M3
spacing markers and the far leaf's clock slew) were taken off the list
before this run (commit fdc4c64).

Top
---

Make redid the top from its netlist at 11 threads, beside the partition's
sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - placement, long-wire split
     -
     -
     - nets over 120 um split by buffers
   * - tree, balance step
     -
     -
     - far leaf rule split no leaf; partitions -8.1 to +5.0 ps from the
       mean of the top's registers
   * - tree, repaired
     - +23.5
     - -37.9
     - placement parasitics; the worst hold path ran into
       rotation_estimator.column[0].sum[10] by its scan input, on a gated
       leaf (clkbuf_4_9_0) with 107 ps of wire at FF
   * - global route, repaired
     - +17.2
     - +19.2
     - no overflow

Detailed routing had reached its fifth iteration (17, then 1 and 1
violations) when the machine was shut down, and the build folder, with the
partition's sign-off reports, was lost with it. The top of this pass has
no routed database and no sign-off run; the figures above come from the
flow's logs as they were read during the run. The seventh full pass
(``seventh_full_pass``) rebuilt both levels from an empty build folder.
