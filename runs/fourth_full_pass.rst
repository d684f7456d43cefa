Fourth full pass
================

This pass rebuilt the top from the floorplan with commit 44b6ad2's frozen
RTL and the flow of commits 3985b60 to e8cd41c, 10 threads a stage (14 for
the final steps). The partition is the third pass's (runs/third_full_pass.rst):
its database, GDS and views were not rebuilt. It answers the top's misses
of the third pass: M7 maximum width, setup, hold, port register skew and
slew, and the hold misses of the flat timing. Slack is in ps.

Changes from the third pass
---------------------------

- Top grid: M7 straps 0.544 um wide on a 2.7 um pitch, the metal of the
  third pass's 1.056 um straps on 5.4 um, which broke M7's 0.64 um maximum
  width (M7.W.2).
- A balance step after the top's tree (flow/cts_repair.tcl, with
  ``CLOCK_BALANCE_PS = 24``). It measures, at the slow corner with
  placement parasitics, the mean arrival of the registers behind each clock
  gate, of each ungated leaf buffer's registers, and of each partition's
  registers (its clk pin's arrival plus the mean of the earliest and latest
  clock tree path of its slow timing view, 270.4 ps). It sets each gate's
  delay chain to 0 to 4 buffers and puts buffers in front of early leaf
  buffers and partition clk pins until each group lies within half a
  buffer of the mean of the top's registers.
- The top repairs setup to 25 ps and hold to 40 ps (were 10 and 20), to
  cover what routing moved in the third pass.
- The routed repair (flow/eco_vt.tcl) reads the SDC again once the
  parasitics are in, so that the port budgets count from the register
  nearest the routed mean arrival; takes the worst path over all path
  groups (before, the first path group's path, a max_delay crossing with
  half a nanosecond to spare, so it had swapped nothing on the top); tries
  RVT to LVT or SLVT and LVT to SLVT; and swaps the driver of each net with
  a pin over its slew limit to a faster flavour.
- The project's check of the top's M4.W.3 markers (make check-sram-rails,
  see Sign-off below).

Why the partitions were off
---------------------------

The flat timing of the third pass put the top's registers at a mean late
arrival of 782 ps at SS and the partitions' registers at 704 ps. At the
tree stage of this pass, before the balance step, each partition's
registers (clk pin arrival plus 270.4 ps) lay 34 to 90 ps ahead of the mean
of the top's registers (754.7 ps). The tree builder is given each hardened
block's clock tree paths in its timing view, yet its register tree ran
about 75 ps later than the blocks' registers; we have not found why. In
the flat run the port budgets count from the mean over
all 32,543 registers, most of them in the partitions, so the top's west
port registers missed hold there by 46.5 ps while the top alone read
-3.7 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - tree, balance step
     -
     -
     - top registers -28.7 to +35.2 ps from their mean before, -15.0 to
       +17.7 after (68 groups); partitions -89.8 to -34.5 ps before, -6.6
       to +7.7 after; 36, 7, 6 and 1 buffers added or removed in four rounds
   * - tree, repaired
     - -7.0
     - -38.3 (FF, a scan path)
     - hold repair stopped short of its margin (RSZ-0064)
   * - global route
     - +25.0
     - +21.0
     - no overflow; 433 hold buffers; port registers -13.9 to +21.2 ps
       from the mean at SS in the router's estimate (third pass: -51.0 to
       +46.9)
   * - detailed route, final report
     - -21.5
     - +8.1
     - flow SDC, extracted; 11 endpoints, TNS -112.6, worst
       partition[0] tap_rsp_valid into ahb_slave.command_response[53]
   * - routed repair
     - +5.2
     - +8.1
     - 27 swaps for setup, 2 for slew; no pin over its slew limit

Detailed routing went from 6,532 violations after the first iteration to
908, 512, 21, 1, 1 and 0, in 1 h 24 min at 10 threads (4 more threads ran a
scratch job beside it).

Setup fell by 46.5 ps between global route and the final report. The
final report's worst path launches in partition 0, whose clk pin the clock
reaches through the six balance buffers of that pin, the first of them at the end of a long wire whose
routed delay (57 ps, 172 ps slew) the tree stage did not see; the
partitions' registers, now level with the top's, also no longer launch
75 ps early into the top.

The routed repair's first version on this database found no swap, because
it took the first path group's worst path. Fixed (commit 7e02f47), it
swapped 15 capture flops of the failing command_response and column sum
registers from LVT to SLVT, and 11 gates on their paths (12 swaps, one gate
twice). A second run
(commit e8cd41c) swapped the two BUFx2 drivers of the two pins over the
slew limit to SLVT.

Sign-off of the top
-------------------

Whole run (``signoff run signoff/fdeq_top.toml -j 14 --record``) on the
database after the routed repair:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - lock, placement, size, structure, design, equiv, parasitics,
       crossings, corners, bench, coverage, grid, gatesim, macros, rtl,
       constrained, exceptions, sdc, power, routing, lvs, mutants, levels,
       goals
     - PASS
     - routing clean; mutant survivors 19 and 111, as in the earlier passes
   * - slack
     - PASS
     - setup +5.2 ps (functional mode, SS), hold +2.7 ps (shift mode, FF);
       functional hold +8.1 ps at FF, +69.9 ps at SS
   * - clocks
     - PASS
     - port registers at most 38.0 ps from the mean arrival (third pass:
       58.5 ps, 20 of 366 over 50 ps); clock skew 54.2 ps, clock slew
       42.4 ps
   * - electrical
     - PASS
     - no pin over its slew or capacitance limit
   * - ir
     - PASS
     - 1.78% (12.5 mV) at the 264 bump points of each rail, against 2.5%
       (third pass, 1.056 um M7 straps: 1.90%)
   * - drc
     - OPEN
     - on 297 of the die's 1,485 windows: no M7.W.2 marker; 12,220 M4.W.3
       markers, open under the pending row that starts with 'tool:' (see
       below); 1,006,892 markers in 20 rules that stock blocks break too
   * - frozen, antenna, rebuilt, faults, record
     - N/A
     - record wrote 16 figures to runs/signoff.csv

The verdict was ``SIGNOFF OPEN fdeq_top (not signed off): 28 passed; open:
drc``. An earlier run on this database, before the routed repair's slew
step and with the third pass's pending rows still listed, was stopped
after its timing checks: they failed only on those rows, which nothing
failed under any more, and on the two slew pins.

The M4.W.3 markers are the partition's, not the top's. The top's drc draws
a kit SRAM as its pin shapes only where the top's own database places one.
Inside the partitions' GDS the SRAMs have no layout, so each V4 via
enclosure of the partition's SRAM macro grids, the 0.312 um strap's width
by the rail's 0.096 um height, stands alone and reads as an M4 width of
twice the minimum. On the SRAM's 14.4 um M4 supply rail it is part of the
rail, as the partition's own drc draws it. The project's check
(``make check-sram-rails``, scripts/checks/sram_rails.py) places every
SRAM supply pin of every partition instance in the top's coordinates and
found all 12,220 markers on those rails (12,616 of 12,616 in the third
pass); its case (tests/cases/sram_rails) plants one marker off a rail, and
the check fails on it. The item stays open as a tool row.

The partition's drc was then run alone with two other draws of windows
(``signoff run signoff/fdeq_part.toml --only drc --seed 11``, and
``--seed 12``, each with its own ``--out``; such a run is no sign-off).
Of their 40 windows each, 4 (seed 11) and 3 (seed 12) were cut with 845 to
1,185 V4 cuts of the SRAM macro grids, counted inside the SRAMs' outlines
in the windows' GDS. Both passed, with no M4.W.3 marker, where the SRAMs
are drawn as their pins.

Own checks
----------

- Scan flush on the final top netlist: 29 passed (32,580 flops on a
  chain, 28 chains).
- Level figures on the final databases: 19 passed (SLVT 10.1% of 19,130
  cells at the top, 10.0% in the partition; partition utilization 59.32%;
  channels 9.72 um; no fakeram7_128x64 in any netlist).
- Four-state simulation: 12 passed. Latency figures: 12 passed (bin and
  rotation latency 13 cycles).
- SRAM rails: 1 passed (above).
- Flat timing across the hierarchy (``make check-flat-timing``, both
  netlists with the sign-off runs' SPEF): 43 passed, 4 failed. Setup passes
  in both modes (worst +0.60 ps at SS, partition 0's grad_out_data[32]
  into rotation_estimator.column[0].sum[48]). Hold fails at FF in both
  modes by 2.64 ps (TNS -5.65 ps), from the top's
  bin_lanes.column[0].data[22] into partition 0's bin_data[22] register,
  whose clock arrives 75.4 ps after the launch; the top alone, timed with
  the partition's views, passes hold at +2.7 ps. The partitions' registers
  now arrive 10.3 ps (SS) and 18.9 ps (FF) after the top's on average,
  where in the third pass they arrived 77.7 ps before them, and the west
  port registers' hold misses of -46.5 ps are gone.
- The project's check cases: 5 passed.

Tried and left out
------------------

A routed hold and slew repair with incremental rerouting (resizer hold and
slew repair, detailed placement, the wires of every touched net removed,
then global and detailed routing again) was tried on a scratch copy of the
third pass's final top. It routed clean after about 2 hours at 4 threads,
but read setup at -89.2 ps and 24 pins over their slew limit afterwards,
against -17.8 ps and 1 before, so it is not part of the flow.

Not done in this pass
---------------------

- The partition was not rebuilt. Its flow SDC (corrected after the third
  pass's build, commit 23a35ca) has still not been through a build, and
  its whole sign-off run is the third pass's.
- `make signoff` was not run from a clean checkout. The top's stages were
  run by ORFS's stage targets in build/flow with the Makefile's settings,
  the routed repair by ORFS's run target, and the sign-off command and the
  project's checks on the results.
- The planned clock trunk up the south channel is not built; the balance
  step stands in for its purpose of levelling the partitions with the
  spine registers.
