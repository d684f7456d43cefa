Eighth full pass
================

This pass closes the partition on the specification's outline goal and moves
the top's wiring out of the partitions. It ran ``make -j2 signoff
NUM_CORES=11 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14`` in a fresh clone of
commit ff01d18 with an empty build folder, and the clone was brought to
commit 739e0c4 (two commits of checks and documents only, read by no flow
stage) before the own checks began. Slack is in ps.

What changed since the seventh pass:

- The partition is 138.24 um square (19,110 um2), under the goal of
  19,245 um2 that the locked limits now carry, with a core of 136.08 um.
- The partition's abstract obstructs its whole outline on M1 to M6
  (``flow/fdeq_part/abstract_outline.py``), and the level figures fail on
  any top cell, or top wire below M7, inside a partition's outline.
- The south pins stand in the mouth of the west middle channel on M3 and
  M5, and the channels are 9.744 um so that the column pitch is a multiple
  of the M5 pitch.
- The scan chains are ordered along the clock tree at the tree stage, by
  clock gate and then by leaf net.
- The RTL ends an error block in use at an ``err_in_first`` in a later
  bin's cycle (review finding DR-15, bench run ``error_timing``).

Trials before the pass
----------------------

The chain order was judged at the tree stage on a copy of the seventh pass's
placed partition, at 4 and then 8 threads.

.. list-table::
   :header-rows: 1

   * - Tree stage of the seventh pass's placement
     - Leaf changes along the chains
     - Links between gates
     - Buffers on scan links
     - Hold repair area
     - Hold WNS after repair
   * - stitched by location (seventh pass)
     - 3,435
     - 2,169
     - 3,749 (383.0 um2)
     - +4.7%
     - +13.7
   * - grouped by leaf net
     - 709
     - not counted
     - 3,083 (315.2 um2)
     - +4.1%
     - -16.2
   * - grouped by clock gate, then leaf net
     - 709
     - 114
     - 2,960 (302.6 um2)
     - +4.0%
     - +12.0

Grouping by leaf alone left one link between two gates' trees, from a
register of the equalizer's gated clock to one behind a far-leaf buffer of
the request clock, 55 ps apart at FF. Hold repair could not close it::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       2 |       5 |            0 |    +4.1% | -16.191 | -16.191 | kill_address[4]$_DFF_P_/SI

Grouping by gate first removed it. On a copy of the top the tree stage then
stopped with ``FLW-0943`` (a chain end behind a long-wire buffer), which
commit 206337b fixed before this pass.

The top's pin band and outline rule were judged on a copy of the top through
detailed routing, with the seventh pass's partition views resized to the
new outline (a stand-in, so its timing is not a result). Global routing
ended with no overflow. Its intermediate congestion reports held only
horizontal overflow inside partition 2's outline, where the capacity is 0,
which the router cleared by its 30th iteration:

.. list-table::
   :header-rows: 1

   * - Congestion report
     - Overflowing routing cells
     - Where
   * - iteration 5
     - 1,452, horizontal, capacity 0
     - inside partition 2
   * - iteration 10
     - 968, horizontal, capacity 0
     - inside partition 2
   * - final
     - none
     -

Routed and extracted in the flow, that copy had no pin over its slew or
capacitance limit at SS, and the level figures found no top cell or wire
below M7 inside any outline, where the seventh pass's routed top had 192,
2, 109, 3, 34 and 2 wires inside the six outlines.

Partition
---------

From an empty build folder the partition reached its views in 63 min, and
its sign-off run, at 4 threads beside the top's flow, took 18 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - tree, repaired
     - +13.7
     - +20.0
     - scan order: leaf changes 3,436 before, 750 after; hold repair
       +4.1% of area
   * - global route
     - +10.3
     - +20.0
     - no overflow, 60% utilization in the flow's report
   * - detailed route
     -
     -
     - 0 violations
   * - routed repair
     - +4.6, then +7.5
     - +9.2
     - sign-off's functional SDC; 1 swap; 0 pins over the slew limit
   * - sign-off
     - +7.5 (SS)
     - +9.1 (FF)
     - setup bin_valid into an even tap SRAM's write data (estimate);
       hold scan_in[0] into a gradient accumulator's SI

``SIGNOFF PASS fdeq_part: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``. The lock check is not applicable in the clone,
which has no locked limits beside it; in the repository's own checkout it
passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass
     - Eighth pass
   * - die
     - 139.32 x 139.32 um (19,410 um2)
     - 138.24 x 138.24 um (19,110 um2), goal at most 19,245
   * - utilization, final
     - 59.32%
     - 60.04%
   * - cell area
     - 7,940.3 um2
     - 7,900.7 um2
   * - buffers on scan links (``scripts/scan_si_buffers.py``)
     - 3,782 (385.5 um2)
     - 3,001 (306.6 um2)
   * - scan links between different clock gates
     - 2,169, 1,931 of them buffered
     - 111, 57 of them buffered
   * - setup, hold
     - +17.1 (SS), +8.8 (FF)
     - +7.5 (SS), +9.1 (FF)
   * - clock slew at TT
     - 38.16 ps
     - 51.84 ps (fold_out_data[34], limit 60)
   * - port register skew at SS
     - 32.7 ps
     - 38.3 ps (kill_address[3], limit 50)
   * - worst slew at SS
     - 309.4 ps
     - 295.4 ps (limit 320)
   * - static IR drop
     - VDD 0.305%, VSS 0.295%
     - VDD 0.305%, VSS 0.286%
   * - wire length
     - 291,714 um
     - 295,969 um
   * - power of the workload run (estimate)
     - 126.2 mW
     - 126.2 mW

The partition keeps 7.5 ps of setup at SS, 9.6 ps less than in the seventh
pass, on a tap SRAM's write data path that rests on the SRAM's typical-only
view. The clock slew rose to 51.84 ps on the smaller core.

Top, first build
----------------

The top's flow started when the partition's views were written and reached
its GDS about 32 min later. Its clock tree stage ordered the top's four chains
(leaf changes 1,453 before, 272 after, 42 unloaded buffers removed), and
global routing ended with no overflow, setup +25.1 and hold +26.8. Detailed
routing ended with 0 violations. The routed ECO read::

   ECO before: setup -5.1 ps, hold 25.0 ps, 7 pins over their slew limit
   ECO after: setup 5.7 ps, hold 25.0 ps, 7 pins over their slew limit, 6 cells swapped

The sign-off run, stopped after its first checks, confirmed them: electrical
failed on 7 pins at SS, worst wire10581/A at 415.9 ps, while slack, clocks,
equivalence, crossings, bench and gate simulation passed. All seven are
long-wire buffers fed over about 145 um of M2 along the south die edge,
between the mouths of the west and east channels, in the routing cells at
y < 0.57 um below partition 2::

   net2738 M2 145.908 0.486 288.738 0.504
   net2738 M3 288.72 0.486 288.738 36.504

The global routing adjustment of 1.0 over the strip had not kept the global
router out of that row (its guide for net2738 runs from x = 145.35 to
288.99 um in the row from y = 0 to 0.57 um on M2). The strips became
routing obstructions on M2 to M5 (commit 386e77b). The top was then rebuilt
from global routing in the same build folder by the same ``make -j2
signoff``: its guides held no M2 to M5 segment longer than 20 um in the
south strips, and the twelve long nets there went to M6. Detailed routing
left one violation, M3 spacing between the west pin bin_in_data[62] at the
top of the spine band and the obstruction of the strip above it, which the
routing repair could not clear (``Routing repair: 1 violations remain``).
Each obstruction now ends 0.3 um short of its strip's ends (commit 2a33328),
and the top was rebuilt from global routing once more.

Top, final build
----------------

From global routing the final build took 48 min to its GDS at 11 threads.
Global routing ended with no overflow, setup +25.0 and hold +24.5, and the
twelve long nets along the south edge went to M6. Detailed routing ended
with 0 violations, and the routed ECO read::

   ECO before: setup 14.7 ps, hold 28.6 ps, 1 pins over their slew limit
   ECO after: setup 14.7 ps, hold 28.6 ps, 0 pins over their slew limit, 1 cells swapped

The make run's sign-off of the top ended ``SIGNOFF FAIL fdeq_top (not signed
off): 26 passed; failed: electrical, record; open: drc``. Electrical failed
only on the pending row for slew, under which nothing failed any more
(``nothing fails under the pending row fdeq_top:electrical:slew/*: remove
the row``), and record on the cell area (2,782.1 um2 against 2,901.7
recorded, 4% below it, from the scan order and the long-wire buffers that
the new pin band no longer needs). The row was removed (commit ff5043e) and
the top's sign-off was run again with ``--record``, with the same figures::

   SIGNOFF OPEN fdeq_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass, second build
     - Eighth pass, final build
   * - die
     - 441.72 x 323.46 um
     - 438.528 x 321.3 um
   * - setup, hold
     - +6.9 (SS), +27.6 (FF)
     - +14.7 (SS), +26.7 (FF)
   * - pins over the slew limit at SS
     - 2 (worst 378.1 ps)
     - 0 (worst 310.6 ps, wire10564/A)
   * - port register skew at SS, clk and hclk
     - 16.9 ps, 36.9 ps
     - 23.6 ps, 51.3 ps (limits 50 and 125)
   * - clock slew at TT
     - 45.12 ps
     - 44.76 ps
   * - static IR drop
     - 1.78%
     - VDD 1.79%, VSS 1.78%
   * - top wires below M7 inside the partitions' outlines
     - 342 in six outlines
     - 0
   * - drc
     - 12,589 M4.W.3 markers (tool row)
     - 11,248 M4.W.3 markers on 291 of 1,452 windows (tool row)
   * - cell area, wire length
     - 2,901.7 um2, 426,270 um
     - 2,782.1 um2, 422,241 um

Own checks and scan
-------------------

The own checks ran in the make run on the final build: ``own checks: 8
passed, 0 failed`` and ``own check cases: 8 passed, 0 failed``.

- Flat timing across the hierarchy: 47 passed, setup +7.48 ps at SS, hold
  +13.02 ps at FF; into the partitions setup +80.98 and hold +131.30 at SS,
  out of them setup +19.38 at SS and hold +24.33 at FF.
- Level figures: 29 passed. The partition's utilization is 56.50% placed
  and 60.04% final on the 18,518 um2 core; SLVT 9.1% of 57,122 cells and
  11.5% of the top's 18,961; no top cell or wire below M7 in any outline.
- SRAM rails: 11,248 of 11,248 M4.W.3 markers on the SRAMs' M4 rails.
- Latency figures: bin latency 13, rotation latency 13, and the old map's
  bench build prints the same (rebank latency, 27 passed).
- Four-state simulation, tap access proof and weighted load proof passed.
- Scan flush: 5 passed at the partition (5,028 flops), 29 at the top
  (32,586 flops), and the bad chains case is caught.

Release runs
------------

``signoff run --release`` on the same build, at commit ff5043e:

- fdeq_part: ``SIGNOFF PASS fdeq_part: 28 passed``, release bars met.
- fdeq_top: ``SIGNOFF FAIL fdeq_top (not signed off): 28 passed; failed:
  drc``. A release run takes no pending row, so the drc tool row fails
  there. Record passed (18 of 18) against the figures that the
  ``--record`` run wrote.

Not run or not judged: the lock check in the clone (no locked limits beside
it), the partition's drc outside its 40 sampled windows and the top's
outside its 291, and the power and drop figures, which rest on the SRAMs'
typical-only views and the 2 mW estimate.
