Ninth full pass
===============

This pass is the eighth pass's design built once from start to end. We ran
``make -j2 signoff NUM_CORES=11 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14`` in
a fresh clone of commit cc2a25e with an empty build folder, and nothing was
rebuilt, edited or run again in that folder before the make run ended. Slack
is in ps.

Since the eighth pass only the reference model, one bench case and the
documents changed. The model now ends the use of an error block for the
even or the odd partitions alone when a pair's error is present in one of
its two cycles only, as the specification and the RTL do, and the bench
case ``flags`` gained ten blocks with such pairs. No flow input changed, and
both levels came out identical to the eighth pass's final builds. The
netlists, the timing views and the LEF are equal files, the SPEF files
differ only in their date line, the sign-off figures agree to the last digit
and the layout pictures are equal byte for byte.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - partition, synthesis to views
     - 02:22
     - 47 min
   * - partition sign-off, 4 threads beside the top's flow
     - 02:39
     - 17 min
   * - top, synthesis to GDS and views
     - 03:03
     - 41 min
   * - top sign-off, 14 threads
     - 03:22
     - 19 min
   * - own checks and cases
     - 03:30
     - 8 min
   * - scan flush of both levels and its case
     - 03:33
     - 3 min

The make run started at 01:35 and ended at 03:33 with exit status 0.

Verdicts
--------

The make run printed::

   fdeq_part: SIGNOFF PASS fdeq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fdeq_top: SIGNOFF OPEN fdeq_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   own check cases: 8 passed, 0 failed
   own checks: 8 passed, 0 failed
   5 passed, 0 failed
   PASS scan-case: every planted fault caught
   29 passed, 0 failed

The top's only open check is drc, the tool row in signoff/pending, and its
record check passed (18 of 18) against runs/signoff.csv. The lock check is
not applicable in a clone, which has no locked limits beside it. In the
repository's own checkout ``signoff lock`` gives ``LOCK PASS``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - die
     - 138.24 x 138.24 um (19,110 um2, goal at most 19,245)
     - 438.528 x 321.3 um
   * - setup at SS, hold at FF
     - +7.5, +9.1
     - +14.7, +26.7
   * - clock slew at TT
     - 51.84 ps
     - 44.76 ps
   * - port register skew at SS
     - 38.3 ps
     - 51.3 ps (hclk, limit 125), 23.6 ps (clk)
   * - static IR drop
     - 0.30%
     - 1.79%
   * - routing violations
     - 0
     - 0
   * - drc
     - pass (40 sampled windows)
     - 11,248 M4.W.3 markers, all on SRAM rails (tool row)
   * - cell area, wire length
     - 7,900.7 um2, 295,969 um
     - 2,782.1 um2, 422,241 um
   * - cells placed, SLVT share
     - 57,122, 9.1%
     - 18,961, 11.5%
   * - power of the workload run (estimate)
     - 126.2 mW
     - 763.8 mW

The flow's own reports repeat the eighth pass too. The partition's routed
ECO read ``setup 4.6 ps`` before and ``7.5 ps`` after one swap, and the
top's ``setup 14.7 ps, hold 28.6 ps, 1 pins over their slew limit`` before
and ``0 pins over their slew limit, 1 cells swapped`` after. Both routers
ended with 0 violations.

Own checks and scan
-------------------

- Flat timing across the hierarchy: 47 passed, setup +7.48 ps at SS and
  hold +13.02 ps at FF.
- Level figures: 29 passed, utilization 56.50% placed and 60.04% final,
  no top cell or wire below M7 inside any partition outline.
- SRAM rails: 11,248 of 11,248 M4.W.3 markers lie on the M4 supply rails of
  the 22 SRAMs in each of the 6 partitions.
- Rebank latency: 29 passed, all twelve bench cases on both maps, bin and
  rotation latency 13 before and after the rebank.
- Four-state simulation, latency figures, tap init proof and weighted load
  proof passed, and each project check failed on its bad input.
- Scan flush: 4 chains of 1,257 flops at the partition, 28 chains and
  32,586 flops at the top, and the bad chains case is caught.

Release runs
------------

``signoff run --release`` on the same build, each with its own output
folder:

- fdeq_part: ``SIGNOFF PASS fdeq_part: 28 passed``, release bars met.
- fdeq_top: ``SIGNOFF FAIL fdeq_top (not signed off): 28 passed; failed:
  drc``. A release run takes no pending row, so the drc tool row fails
  there, and nothing else does. Record passed (18 of 18).

Not run or not judged: the lock check in the clone, the partition's drc
outside its 40 sampled windows and the top's outside its 291, and the power
and drop figures, which rest on the SRAMs' typical-only views and the 2 mW
estimate.
