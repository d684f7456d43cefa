Third full pass
===============

This pass rebuilt both levels from commit 44b6ad2's frozen RTL with the
flow of commits fe49d12 to 2f6ce38, 8 threads a stage for the partition and
10 for the top. It answers the misses of the second full pass
(runs/second_full_pass.rst), above all the static IR drop at both levels.
Slack is in ps.

Changes from the second pass
----------------------------

- Partition grid: M6 straps on a 2.16 um pitch (was 5.4), core M5 straps on
  2.7 um (was 5.4), and a macro grid over every SRAM with 0.312 um M5
  straps on a 0.96 um pitch, kept 0.24 um clear of the macros' signal pin
  edge.
- Top grid: M7 straps 1.056 um wide on 5.4 um (were 0.544 on 10.8), M8 and
  M9 at their widest (2 um) on a 40/7 um pitch (were 1.6 um on 40). The
  bumps keep their 40 um lattice per rail.
- Flow margins: 10 ps of setup margin at both levels, 25 ps more hold
  margin at the partition's SRAM clock pins, and slew and load repaired to
  70% of their limits at the top.
- Top clock tree: clusters of at most 20 sinks and 30 um, a buffer every
  60 um of tree wire, and two tree buffers in front of each of the 14 clock
  gates.
- A routed setup repair by threshold-voltage swaps after the final stage
  (flow/eco_vt.tcl).

How the grids were sized
------------------------

Before the floorplans changed, candidate grids were laid on the second
pass's routed databases and analysed with OpenROAD's analyze_power_grid,
with the instance power of the second pass's sign-off runs and the same
feeds (the partition over its M6 pins, the top at the bump sites). The old
grids read 1.78% (partition) and 12.5% (top) there, as sign-off had. The
analysis showed where the drop came from:

- Each SRAM counts 4.8 mW in the drop analysis (its Liberty power at the
  workload, about 2.8 mW, plus the 2 mW estimate), and its current enters at
  the middle of its M4 supply rails. With core M5 straps every 5.4 um, the
  current ran up to 1.4 um along 0.096 um M4 rails and through a few V4 and
  V5 cuts.
- Each partition is one 126 mW load at the top, drawn from its M6 pins at
  the partition's centre line, so about 180 mA a rail crosses the top's M7
  straps near x = 71.8, 220.9 and 369.9 um. M8 and M9 on a 40 um pitch
  left most of that to the M7 straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Partition VDD, VSS
     - Top VDD, VSS
   * - second pass
     - 1.78%, 1.82%
     - 10.4%, 12.5%
   * - M6 on 2.16 um and SRAM M5 on 0.96 um, partition
     - 0.30%, 0.37%
     -
   * - M8 and M9 2 um on 40/7 um, M7 1.056 on 5.4 um, top
     -
     - 1.90%, 1.87%

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Design area, utilization (flow report)
     - Notes
   * - placed
     - +1.9
     - not repaired
     - 10,441 um2, 55%
     -
   * - tree
     - +10.4
     - +19.1
     - 10,647 um2 before hold repair
     - 2,725 hold buffers (4,464 in the second pass)
   * - global route
     - +10.5
     - +20.0
     - 11,161 um2, 59.3%
     - no overflow, 55 more hold buffers
   * - detailed route, final report
     - +22.8
     - +4.5
     - 11,161 um2, 59.3%
     - flow SDC, whose SRAM hold margin the hold figure includes

Detailed routing went from 14,057 violations after the first iteration to
2,087, 1,457, 33, 11, 11 and 0, in 1 h 30 min at 8 threads.

The first sign-off run read setup at -1.1 ps at SS on one endpoint,
early_history_ram.write_buffer.head into the history SRAM's wd_in[21]
through four HB4 delay cells that the hold repair had put there for the
SRAM hold margin. The flow's final report read +22.8 ps because its SDC set
the SRAM pins' hold uncertainty alone, and a clock uncertainty set on a pin
replaces the clock's for both checks, so the flow saw no setup uncertainty
at the SRAMs. The routed repair then swapped hold12551 from HB4xp67 R to L
(+14.3 ps in its own session), and the second sign-off run read +11.7 ps.
The partition's abstract and timing views written again after the swap
were the same as before.

Sign-off of the partition
-------------------------

Partition, whole run after the routed repair (``signoff run
signoff/fdeq_part.toml --record``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - lock, placement, size, grid, structure, design, crossings, lvs,
       equiv, bench, electrical, parasitics, corners, macros, routing,
       coverage, exceptions, constrained, clocks, sdc, power, gatesim, rtl,
       mutants
     - PASS
     - routing clean (0 router violations); 30 of 30 mutants caught, 18 of
       20 control mutants (survivors 107 and 110, as in the second pass)
   * - slack
     - PASS
     - setup +11.7 ps at SS, hold +14.5 ps (FF)
   * - ir
     - PASS
     - 0.30% (2.1 mV) against 0.5%, fed over the 64 M6 pin shapes of each
       rail
   * - drc
     - PASS
     - on 40 of the 196 windows that the tool draws; 23,147 markers in 14
       rules that stock blocks break too
   * - frozen, antenna, rebuilt, levels, goals, faults, record
     - N/A
     - record wrote 15 figures to runs/signoff.csv

The verdict was ``SIGNOFF PASS fdeq_part: 27 passed``. Its drc sampled 40
windows, none over an SRAM stack, and the top's drc later found M4.W.3
markers over every stack (see the top's sign-off below), so this PASS
does not make the partition DRC clean. The partition's
utilization is 59.3% (57,486 cells), power 126.2 mW of which 106.3 mW is
the SRAMs' as the drop analysis counts them.

The run before the routed repair (same database, pending rows of the
second pass still listed) read setup -1.1 ps and failed only on that and
on the pending rows for routing and IR drop, under which nothing failed.

The project's scan flush passed on the final partition netlist (5 passed,
chains of 1,256 and 1,257 flops).

Top
---

The top was synthesized again with the partition as a black box and built
from the floorplan on the routed partition's abstract and timing views (one
corner a session), written before the partition's routed repair. The views
written again after that repair were the same, so the top stands on the
partition's final views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - placed
     - +39.3
     - not repaired
     - 118,729 um2 of instances, partitions included
   * - tree
     - +6.8
     - +2.4
     - 16 hold buffers; two buffers in front of each of the 14 clock gates
   * - global route
     - +5.0
     - +18.7
     - no overflow, 906 hold buffers
   * - detailed route, final report
     - -17.8
     - -8.2
     - flow SDC, extracted

Detailed routing went from 6,440 violations after the first iteration to
919, 618, 3, 2, 2 and 0, in about 1 h 30 min at 10 threads.

The routed repair found setup at -17.8 ps and no threshold-voltage swap on
the worst path that raises its slack, so it left the database as it was.
Its first version made 33 swaps that did not help and then stopped on the
hold miss, which was there before any swap (commit 3dc8dfd).

The first sign-off run read no parasitics on the 28 nets of the clock gate
delay buffers, and the scan flush's Verilator build stopped on them: each
net had the name of its driving buffer. The nets were renamed in the final
database (a session that renamed them and wrote the database, DEF and
netlist again, then a new GDS), and the tree stage now names them apart
(commit 9237ea1). The run was stopped and started again; the figures below
are from the second run.

At the tree stage, with placement parasitics, no port register lay over
50 ps from the mean. Routed, the register tree's long leaf wires are slower
than the flow estimated (clkbuf_leaf_20_clk_regs takes 94 ps at FF), which
brings back the port skew at the far ends of the spine and the hold misses
at the west port registers.

Sign-off of the top
-------------------

Top, whole run (``signoff run signoff/fdeq_top.toml --record``), second
run after the nets were renamed:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - lock, placement, size, structure, design, equiv, parasitics,
       corners, crossings, grid, macros, bench, gatesim, coverage, power,
       rtl, constrained, exceptions, sdc, routing, ir, lvs, mutants,
       levels, goals
     - PASS
     - IR drop 1.90% on VDD and 1.87% on VSS at the 264 bump points
       (10.4% and 12.5% in the second pass); routing clean; levels passed
       on the partition's whole run; mutant survivors 19 and 111, as in the
       second pass
   * - slack
     - OPEN
     - setup -17.7 ps at SS, 17 of 6,420 endpoints (rot_shift into
       rotation_estimator.scaled); hold -3.7 ps at SS (1 endpoint) and
       -5.8 ps at FF (5 endpoints, bin_in_data into bin_lanes.west_data)
   * - clocks
     - OPEN
     - port registers up to 58.5 ps from the mean at SS, 20 of 366 over
       (40 in the second pass), worst fold_out_data[32]
   * - electrical
     - OPEN
     - one pin over the slew limit, place9529/A at 0.334 ns against
       0.32 ns (20 in the second pass); capacitance met
   * - drc
     - FAIL
     - on 297 of the die's 1,485 windows: 12,616 M4.W.3 markers (M4
       width an even multiple of its minimum) over the partitions' SRAM
       stacks, and 163 M7.W.2 markers (M7 wider than 0.64 um) on the top's
       1.056 um M7 straps
   * - frozen, antenna, rebuilt, faults, record
     - N/A
     - record wrote 16 figures to runs/signoff.csv

The verdict was ``SIGNOFF FAIL fdeq_top (not signed off): 25 passed;
failed: drc; open: slack, clocks, electrical``. Both drc rules are new in
this pass and come from the denser grids. M7.W.2 sets a maximum width of
0.64 um on M7, which the 1.056 um straps exceed. The M4.W.3 markers lie
only over the SRAM stacks, where the macro grids' V4 via arrays meet the
macros' M4 rails. The partition's own drc had sampled 40 of its 196
windows and passed, and none of them fell on a stack, so the partition's
PASS does not cover these markers. Both grids need another change, and
the drop must be checked again with it before the floorplans are rebuilt.

Own checks
----------

- Scan flush on the final netlists: partition 5 passed, top 29 passed
  (32,580 flops on a chain, every chain from a buffered scan_in to a
  buffered scan_out). Before the top's clock gate delay nets were renamed,
  the top's flush failed 28 of 29: Verilator stopped on the wire and
  instance of one name.
- Level figures on the final databases: 19 passed (SLVT 10.0% in the
  partition and 10.6% at the top, partition utilization 59.32%, channels
  9.72 um, no fakeram7_128x64 in any netlist).
- Four-state simulation: 12 passed. Latency figures: 12 passed (bin latency
  13 of at most 14, rotation latency 13 of at most 16).
- Flat timing across the hierarchy (``make check-flat-timing``, both
  netlists with the sign-off runs' SPEF): 41 passed, 6 failed. Setup fails
  in the functional mode at SS, -20.7 ps on the top's fold_out_data[18]
  register to its port (TNS -200.6 ps), with rot_shift into the rotation
  estimator at -17.7 ps and cfg_tap_shift into partition 4 at -16.9 ps.
  Hold fails in both modes, -46.5 ps at SS and -27.8 ps at FF, from
  bin_in_data into the top's west port registers, which the top alone
  reads at -3.7 and -5.8 ps. In the flat run the port budgets' reference,
  the mean clock arrival, is taken over the partitions' registers as well;
  we take that to be the difference, but have not checked it. Hold inside the partitions
  passes now (it was -13.2 ps at their SRAM inputs in the second pass),
  and every other path between the top and the partitions passes.

Not done in this pass
---------------------

- `make signoff` was not run from a clean checkout. The stages were run by
  the Makefile's targets in build/flow, the routed repair of the partition
  and the top by ORFS's run target, and the sign-off command and the
  project's checks on the results.
- The flow SDC's setup uncertainty at the SRAM pins was restored after this
  pass's partition was built (see above). That change has not been through
  a build.
