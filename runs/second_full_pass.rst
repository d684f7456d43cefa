Second full pass
================

This pass rebuilt both levels from commit 44b6ad2's frozen RTL with the
flow of commits cf10535 to 13a96d4 (and the removal of the routed report
stage that followed), 8 to 11 threads a stage. The top was built on the
routed partition's views, each corner written in a session of its own. It
answers the misses of the first full pass (runs/first_full_pass.rst). Slack
is in ps.

Changes from the first pass
---------------------------

- The partition's SRAM origins sit on multiples of the M4 pitch (0.048 um),
  which puts the kit's signal pins on the M4 tracks, and stacked macros
  stand 0.576 um apart. In the first pass every pin was half a track off,
  and the router left 20 M4 spacing violations where stacked macros
  abutted.
- The scan stitch puts a buffer between each scan port and its chain end.
- The port buffers go back beside their pins after global placement. The
  top's input wires had been driven from outside the block across the core
  (0.513 ns against 0.32 ns).
- Slew and load are repaired to 85% of their limits (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` of 15).

Two attempts did not stay:

- An input hold budget of -30 ps in the flow's SDC for the spine inputs, to
  cover the 26 ps that cfg_tap_shift lost from global route to sign-off in
  the first pass. Hold repair after the tree then put two HB4 delay cells
  (247 ps at SS) on rot_in_matrix paths that have little setup margin, and
  left setup at -52.6 and hold at -15.7. We went back to 0 ps and reran the
  tree from the same placement.
- A routed repair stage before the fillers, which extracted the routed
  design, repaired slew, load and hold, and routed the changed nets again.
  On the partition it found hold at +6.3 ps (flow SDC) and no slew or load
  miss, and inserted 7 delay cells and 2 buffers. Its detailed route then
  took up every net again (604,786 violations 30% into the first
  iteration) and was stopped. A report-only version of the stage also did
  harm: ``extract_parasitics`` drops the router's patches, and the stage
  ran before the database was written, so the first sign-off of this pass
  read 14,175 M2 minimum-area and 16,003 V1 enclosure markers and three M2
  wires missing from the GDS. The stage was removed, the fillers and final
  stages were run again from the same detailed route, and the partition's
  sign-off was run again. The figures below are from that second run.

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
     - repaired to 0
     - not checked
     - 10,443 um2, 56%
     - ideal clocks, 562 port buffers moved to their pins
   * - tree
     - -5.4
     - +19.4
     - 10,645 um2 before hold repair
     - 4,464 hold buffers
   * - global route
     - +1.8
     - +20.0
     - 11,111 um2, 59%
     - no overflow, 67 more hold buffers
   * - detailed route, final report
     - +3.6
     - +6.3
     - 11,111 um2, 59%
     - flow SDC, extracted

Detailed routing went from 12,809 violations after the first iteration to
1,635, 1,022, 26, 5, 2 and 2, in 1 h 15 min at 9 threads with pin access.
No violation is left beside the SRAM pins. The two that are left are an M3
spacing between net11334 and VSS at (23.03, 63.74) and a recheck marker on
M2 at (97.74, 53.95)::

    violation type: Metal Spacing
            srcs: net:net11334 net:VSS
            bbox = (23.0250, 63.7360) - (23.0400, 63.7370) on Layer M3

Sign-off
--------

Partition, whole run (``signoff run signoff/fdeq_part.toml --record``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - lock, placement, size, grid, structure, design, lvs, crossings,
       macros, power, equiv, coverage, bench, parasitics, corners, rtl,
       exceptions, constrained, clocks, sdc, gatesim, drc, mutants
     - PASS
     - drc on 40 of the 196 windows that the tool draws; 30 of 30 mutants
       caught, 18 of 20 control mutants
   * - slack
     - FAIL
     - setup -2.7 ps at SS in the functional mode, 2 of 10,899 endpoints
       (rot_in_valid into back_rotation.gen_row[0].imaginary_multiplicand[7]);
       hold +6.1 ps
   * - electrical
     - FAIL
     - only on the pending rows of the first pass (slew, scan port
       buffers), under which nothing fails any more; they are removed
   * - routing
     - OPEN
     - one M3 spacing violation, net11334 against VSS, left by the router
   * - ir
     - FAIL
     - 1.78% on VDD and 1.82% on VSS against 0.5%, at the west stack's tap
       SRAMs
   * - antenna, levels, goals, faults, frozen, rebuilt, record
     - N/A
     - record wrote 15 figures to runs/signoff.csv

The verdict was ``SIGNOFF FAIL fdeq_part (not signed off): 23 passed;
failed: ir, slack, electrical; open: routing``. With the pending list
brought up to date the failures are the two listed misses, setup and IR
drop.

The IR drop is the partition's largest miss. Each tap SRAM draws the 2 mW
of the sign-off configuration through its M4 supply pins, which only the
core's M5 straps cross (0.12 um wide every 5.4 um), so two or three straps
feed each macro. The drop is 12.5 mV at even_tap_ram.gen_row[0].gen_column[2]
against the 3.2 mV that 0.5% allows. A macro grid with denser and wider M5
straps over the two stacks is the fix, and it changes the floorplan.

The project's scan flush passed on the final partition netlist (5 passed,
chains of 1,256 and 1,257 flops, each from a buffered scan_in to a buffered
scan_out).

Top
---

The top was synthesized again with the partition as a black box and built
from the floorplan on the routed partition's abstract and timing views (one
corner a session). Its flow placed the 331 port buffers beside their pins
and stitched the scan chains with buffered ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - tree
     - -2.5
     - +0.8
     - hold repair stopped short of its 20 ps margin (RSZ-0064)
   * - global route
     - +0.3
     - +20.0
     - no overflow, 437 hold buffers
   * - detailed route, final report
     - -9.2
     - not reported
     - TNS -14.6, IR drop in the flow's own analysis 0.74% (VDD) and 0.87% (VSS)

Detailed routing went from 5,979 violations after the first iteration to
896, 626, 23, 7, 6, 6 and 0, at 11 threads.

The partition's abstract was written twice in this pass: once from the
final database that had lost its patches, and once after the fillers and
final stages were run again. The second ends its obstructions 38 nm further
east on 12 layers. The top had been placed and routed with the first, and
its sign-off reports the difference.

Top, whole run (``signoff run signoff/fdeq_top.toml --record``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - lock, placement, size, grid, structure, design, equiv, parasitics,
       corners, crossings, coverage, bench, constrained, gatesim,
       exceptions, power, sdc, routing, rtl, lvs, mutants
     - PASS
     - routing clean; lvs traced the top's metal to the partitions' pins;
       29 of 30 mutants caught, 19 of 20 control mutants
   * - slack
     - FAIL
     - setup -9.2 ps at SS in the functional mode, 3 of 6,420 endpoints
       (command_engine.rot_shift into rotation_estimator.scaled); hold met
   * - electrical
     - FAIL
     - 20 pins over the 0.32 ns slew limit at SS (worst place8313/Y at
       0.389 ns) and 4 at TT; place9697/Y at 92.18 fF against 92.16 fF
   * - clocks
     - FAIL
     - port registers on clk spread 57.6 ps at SS against 50 ps, 40 of 366
       over (worst fold_out_data[99])
   * - ir
     - FAIL
     - 10.4% on VDD and 12.5% on VSS against 2.5%, inside partitions 4
       and 1
   * - macros
     - OPEN
     - the partition abstract that the top was built with differs from the
       final one on 12 layers
   * - drc, levels, record
     - not finished
     - the run was still in drc an hour after it started, when this pass
       was landed, so the top has no verdict line and no figures in
       runs/signoff.csv

The pending rows of the first pass for hold and the scan port buffers no
longer had anything under them and were removed.

The IR drop is the largest miss of the pass. The sign-off feeds the top at
the 264 points of its bump sites, and each partition draws about 126 mW
through the top's straps onto its own grid, which alone drops 1.8%. The
worst points are inside partitions 4 and 1. Both grids need more metal,
which changes both floorplans.

The setup misses at both levels, the top's slews and its one capacitance
miss are the kind of small leftovers that a routed repair would fix. The
repair stage that this pass tried could not reroute incrementally, so they
stay open.

Own checks
----------

- Scan flush on the final netlists: partition 5 passed, top 29 passed
  (32,580 flops on a chain, every chain from a buffered scan_in to a
  buffered scan_out).
- Level figures on the final databases: 19 passed (SLVT 10.4% in the
  partition and 9.7% at the top, partition utilization 59.06%, channels
  9.72 um, no fakeram7_128x64 in any netlist).
- Four-state simulation: 12 passed. Latency figures: 12 passed (bin latency
  13 of at most 14, rotation latency 13 of at most 16).
- Flat timing across the hierarchy (``make check-flat-timing``, both
  netlists with the sign-off runs' SPEF): 42 passed, 5 failed. Setup fails only in the functional mode at SS, -23.8 ps on the top's fold_out_valid register to its output port (TNS -42.8 ps). Hold fails in both modes, -5.9 ps at SS and -13.2 ps at FF (TNS -1,188 ps at FF), worst inside partition 5 from request_data into a tap SRAM. The partition alone reads +6.1 ps there, so the top's clock to the partitions shifts their internal hold. Every interface check into and out of the partitions passes (worst 5.8 ps setup and 15.7 ps hold). The partitions' registers arrive between 668 and 809 ps at SS, a spread of 141 ps over the flat clk tree.

