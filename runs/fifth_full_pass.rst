Fifth full pass
===============

This pass is the first run of ``make signoff`` from a clean checkout. A
fresh clone of commit b66a7d5 was built with
``make -j2 signoff NUM_CORES=10 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14``
in a folder of its own, with an empty build/. While the partition was
routing, the clone was fast-forwarded to commit 9a6e8f7, which adds the tap
access proof and the reset_command bench run and touches no flow input, so
the sign-off runs used that bench. The RTL is commit 44b6ad2's frozen RTL.
Slack is in ps.

Changes from the fourth pass
----------------------------

- The partition was rebuilt for the first time since its flow SDC gave its
  SRAM clock pins the setup uncertainty as well as the hold margin (commit
  23a35ca).
- The top's flow SDC gives each partition's clock pin a hold uncertainty of
  25 ps, 15 ps above the clock's, because flat timing had read hold into a
  partition's registers 10.7 ps worse than the top with the partition's
  views (fourth pass: -2.64 ps flat). On the fourth pass's routed top,
  this SDC turned 12 paths into partitions negative (worst -9.6 ps), and
  the worst setup into a partition stayed at +185.7 ps, so the repair had
  room.
- The partition's sign-off run is a target of its own and ran beside the
  top's flow.

Partition
---------

The whole partition took 1 h 58 min, 1 h 10 min of it in detailed routing
(14,228 violations after the first iteration, then 1,953, 1,424, 24, 3, 2
and 2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - placement
     -
     -
     - 56% utilization (10,443 um2 of cells and macros)
   * - tree, repaired
     - +16.1
     - +13.7
     - 5 hold buffers; hold repair stopped short of its margin (RSZ-0064)
   * - global route
     - +10.2
     -
     - no overflow; 52 hold buffers; 59% utilization
   * - detailed route, final report
     - +1.2
     - +10.4
     - 2 routing violations left after the set 6 iterations
   * - routed repair
     - +6.0
     - +10.4
     - 2 swaps
   * - sign-off
     - +5.6 (SS)
     - +10.4 (FF)
     - setup rot_in_valid into back_rotation's multiplicand; hold
       tap_access.host_word[44] into tap_rsp_data[44]

The partition's run under make ended ``SIGNOFF FAIL fdeq_part (not signed
off): 25 passed; failed: routing, clocks``. With the two misses listed in
signoff/pending, the same run again on the same results ended ``SIGNOFF
OPEN fdeq_part (not signed off): 25 passed; open: routing, clocks``. Both
runs had lock as N/A, because the clone had no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - slack
     - PASS
     - setup +5.6 ps (SS), hold +10.4 ps (FF)
   * - clocks
     - OPEN
     - clock slew 63.05 ps at TT against 60 ps on 4 of 5,027 clock pins;
       port register skew 23.3 ps; clock skew 42.3 ps
   * - routing
     - OPEN
     - 2 M3 spacing markers between signal wires and VSS, those that the
       router left
   * - ir
     - PASS
     - 0.30% (2.13 mV)
   * - drc
     - PASS
     - 40 of the die's 196 windows; 23,129 markers in 15 rules that stock
       blocks break too
   * - mutants
     - PASS
     - survivors 107 (weighted_load stuck at 1) and 110 (the tap access's
       issue_read stuck at 1)
   * - every other check
     - PASS or N/A
     -

The 4 slow clock pins are kill_address[3], [4], [0] and kill_later. They
and request_data[109] hang on one leaf net of the gated request clock's
H-tree, whose buffer sits at (60.3, 81.5) um, 52 to 53 um above them. The
tree's estimate at the tree stage read 49.9 ps at TT there (the worst pin
of the partition), against 63.05 ps extracted. Swapping that buffer and the
one above it to SLVT brought the pins from 68.5 to 65.7 ps at SS, too
little, because the wire's resistance sets the slew. Neither a cluster
diameter of 30 um nor a clock transition limit of 55 ps in the SDC changed
that leaf at the tree stage (two scratch runs of the tree stage). The leaf
needs a buffer of its own near the kill registers, which the flow does not
yet place.

The two routing markers are the router's own: it stops after
``DETAILED_ROUTE_END_ITERATION = 6`` iterations. flow/route_repair.tcl,
added after this pass (commit 4d030f2), removes the wires of the signal
nets that the router's report names and routes again. On a copy of this
pass's routed partition it ended with no violation: 334 after the first
iteration, which revisits the whole die, then 314, 314 and 0, in 1 h 52
min at 4 threads. No build has run it, so this pass's figures do not
include it.

Top
---

The top's flow took 2 h 24 min at 10 threads, beside the partition's
sign-off run (4 threads) and the scratch runs above, so the machine was
oversubscribed for most of detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - tree, balance step
     -
     -
     - partitions -15.7 to +8.0 ps from the mean of the top's registers
       (756.3 ps) after three rounds; top groups -15.8 to +41.0 ps
   * - tree, repaired
     - +23.6
     - +6.6
     - 2 hold buffers; hold repair stopped short of its margin (RSZ-0064)
   * - global route
     - +24.2
     - +20.0
     - no overflow; 40 hold buffers
   * - detailed route, final report
     - -11.6
     - +19.5
     - flow SDC, extracted; 5 pins over their slew limit
   * - routed repair
     - +6.9
     - +19.5
     - 5 swaps for setup, 4 for slew; 1 pin still over its slew limit

The final report's worst path was an input of the error lanes,
err_in_data[31] into error_lanes.east_data[31]. The routed repair swapped
three capture flops (east_data[29], east_data[31] and a rotation estimator
sum bit) and one buffer to SLVT and one buffer to LVT, and the drivers of
four pins over the slew limit to a faster threshold voltage.
The fifth slew pin, output2760/A, stayed over (below).

Sign-off of the top
-------------------

The whole run under make, at 14 threads, took about 47 min and ended
``SIGNOFF FAIL fdeq_top (not signed off): 26 passed; failed: electrical;
open: drc, levels``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - slack
     - PASS
     - setup +6.7 ps (SS, err_in_data[31] into error_lanes.east_data[31]),
       hold +19.5 ps (FF, a scan path in the command engine)
   * - clocks
     - PASS
     - port register skew 29.8 ps (clk) and 38.5 ps of 125 ps (hclk); clock
       skew 57.0 ps; clock slew 42.0 ps at TT
   * - electrical
     - FAIL
     - output2760/A at 388 ps (SS), 360.5 ps (TT) and 345.7 ps (FF)
       against 320 ps
   * - ir
     - PASS
     - 1.78% (12.5 mV) at the 264 bump points of each rail
   * - drc
     - OPEN
     - 12,616 M4.W.3 markers on 297 of 1,485 windows, under the tool row;
       1,012,676 markers in 19 rules that stock blocks break too
   * - levels
     - OPEN
     - the partition's run says OPEN
   * - routing, lvs, mutants, bench, coverage and the rest
     - PASS
     - mutant survivors 19 and 111, as before

output2760 is the south-edge output buffer of ahb_hrdata[14], at (143.6,
3.8) um in the channel between partitions 0 and 2. Its driver, place8114
(BUFx3, LVT), sits in the spine at (129.1, 143.6) um, so the net runs about
150 um. The global route's repair, with slew kept to 70% of the limit,
left it as it was; the extracted wire is slower. A faster threshold
voltage at place8114 does not bring the pin under the limit, and the flow
has no routed repair that adds a buffer. The pin is now listed in
signoff/pending.

Own checks
----------

- Flat timing across the hierarchy: 46 passed, 1 failed. Setup misses by
  7.59 ps at SS in functional mode (TNS -7.92 ps) on err_in_data[31] into
  error_lanes.east_data[31], where the top alone reads +6.7 ps. Flat, the
  port budget counts from the register nearest the mean of all 32,543
  registers, and the partitions' registers arrive 16.78 ps after the top's
  on average at SS (28.31 ps at FF). Hold passes everywhere, +13.10 ps at
  FF, and +20.54 ps on the paths into the partitions (fourth pass: -2.64
  ps), so the 15 ps margin at the partitions' clock pins did what it was
  for.
- Level figures: 19 passed (SLVT 10.2% of 57,491 cells in the partition
  and 9.6% of 18,889 at the top; partition utilization 59.31%; channels
  9.72 um; no fakeram7_128x64 in any netlist; 363,835 cells over the top
  and 6 partitions).
- SRAM rails: 12,616 of 12,616 M4.W.3 markers on the M4 supply rails of the
  partitions' SRAMs.
- Four-state simulation: 12 passed. Latency figures: passed (bin and
  rotation latency 13 cycles). Tap access proof: passed.
- Scan flush: 5 passed in the partition, 29 at the top (32,580 flops on
  28 chains).
- The project's check cases: 6 passed, and the scan flush case caught
  every planted fault.

Not done in this pass
---------------------

- The routing repair stage and any fix of the partition's clock slew and
  the top's slew pin have not been through a build.
- The balance step measures the partitions' registers with placement
  parasitics, and the extracted result left them 16.78 ps after the top's
  at SS; it is not measured again after routing.
- `signoff run --record` was not run, so runs/signoff.csv still holds the
  figures recorded by the third pass (partition) and the fourth (top).
