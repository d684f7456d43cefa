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

The verdict was ``SIGNOFF PASS fdeq_part: 27 passed``. The partition's
utilization is 59.3% (57,486 cells), power 126.2 mW of which 106.3 mW is
the SRAMs' as the drop analysis counts them.

The run before the routed repair (same database, pending rows of the
second pass still listed) read setup -1.1 ps and failed only on that and
on the pending rows for routing and IR drop, under which nothing failed.

The project's scan flush passed on the final partition netlist (5 passed,
chains of 1,256 and 1,257 flops).

Top
---

TOP_FLOW

Sign-off of the top
-------------------

TOP_SIGNOFF

Own checks
----------

OWN_CHECKS

Not done in this pass
---------------------

- `make signoff` was not run from a clean checkout. The stages were run by
  the Makefile's targets in build/flow, the routed repair of the partition
  and the top by ORFS's run target, and the sign-off command and the
  project's checks on the results.
- The flow SDC's setup uncertainty at the SRAM pins was restored after this
  pass's partition was built (see above). That change has not been through
  a build.
