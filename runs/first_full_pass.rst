First full pass
===============

This pass took the frozen RTL through scan stitching, clock trees, global and
detailed routing and GDS at both levels, and ran the sign-off command on
each. It was built with ``make WORK_DIR=build/final`` from commit 44b6ad2's
RTL with the flow of the commits that follow it, 8 threads for the partition
and 6 for the top. The top was placed, given its tree and routed against
views of the partition written at the tree stage (``ABSTRACT_STAGE=4_cts``),
because waiting for the routed partition would have cost an hour. Its
sign-off reads the views of the routed partition. Slack is in ps.

Two slips left the partition's result folder mixed. A change to
``flow/fdeq_part/config.mk`` made make redo the partition's synthesis
database and floorplan (the same netlist and settings, so the same result),
and a later make of the top's layout picture, whose prerequisites were named
by a relative path that make did not match, redid the partition's placement
and tree at 4 threads before it was stopped. The routed partition comes from
the global route of the first run at 8 threads (``5_1_grt.odb`` of 05:37),
which neither touched. The placed and tree-stage databases now in the folder
belong to the stopped run.

Scan
----

``flow/scan_stitch.tcl`` runs after global placement. In this pass it
stitched the partition's 5,027 scan flops into chains of 1,256 and 1,257,
and the top's 2,245 clk flops into three chains of 748 and 749 and its 173
hclk flops into one. The tie cells that had held the scan inputs (5,027 and
2,418) were removed. ``scripts/scan_flush.py`` traced
and flushed every chain on the placed netlists of an earlier build of the
same flow (partition 5 passed, top 29 passed, with 1,236 and 1,237 flops a
partition chain, 747 and 748 on the top's clk and 153 on hclk).

Every SI input became a hold path, because the flow leaves scan_en free so
that one repair covers both modes. Hold repair after the tree found 5,025
failing endpoints and inserted 4,219 buffers, 4% of the core. Ordering the
chains along the clock tree would save most of them.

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
     - 10,444 um2, 55.5%
     - ideal clocks
   * - tree
     - +7.9
     - +19.5
     - 10,648 um2 before hold repair
     - 4,219 hold buffers, skew 225 (setup) and 128 (hold)
   * - global route
     - +3.6
     - +20.0
     - 11,092 um2, 59%
     - no overflow, 95 more hold buffers

The tree builder reports two to four buffers from the clk pin to each sink
group. The SRAMs get their own buffers from the register tree
(``flow/cts_repair.tcl``).

Detailed routing of the first attempt went from 12,714 violations after the
first iteration to 1,508, 791, 51, 22 and 20, and then stayed at 20 through
three stubborn-tile iterations of five to nine minutes each. All 20 are M4
spacing between read data wires of the tap macros and the macros'
obstructions next to their pins::

    violation type: Metal Spacing  srcs: inst:even_tap_ram.gen_row\[1\].gen_column\[1\].macro
        net:even_tap_ram.row_read_data\[196\]  bbox = (15.6740, 67.1040) - (15.7100, 67.1520) on Layer M4

We stopped that run and routed again from the same global route with the
router stopped after iteration 6 (``DETAILED_ROUTE_END_ITERATION``). It
repeated the first run's counts (12,714, 1,508, 791, 51, 22, 22, 20) and
ended with the same 20 M4 spacing violations, in 1 h 43 min at 8 threads,
pin access included. They are open. A wider gap between the stacked macros
or a routing blockage beside their pins is the likely cure, and it needs a
new floorplan.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - tree
     - -6.6
     - -10.0
     - the east error registers (error_lanes.east_data)
   * - global route
     - +0.003
     - +14.2
     - no overflow, 633 hold buffers

The stock tree builder balanced the spine registers against the partitions'
insertion delay from their views: the partitions' clk pins are clocked at
about 390 ps and the spine registers at up to 910 ps at SS. The planned trunk
up the south channel is not built.

Sign-off
--------

A whole ``signoff run`` of each level would not have ended within the
session, so the command ran by groups on the routed databases, each with its
own out folder (``-D results=build/final/results``). The groups and checks
below are those that had finished when this record was written; the rest
had not run or had not finished.

Partition (``--only function,logic``, ``--only timing``, ``--only
layout,decks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding
   * - design, size, structure, crossings, equiv, bench, coverage, rtl,
       gatesim, mutants
     - PASS
     -
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - PASS
     -
   * - slack
     - FAIL
     - setup met in both modes at SS and FF; hold misses at one endpoint,
       cfg_tap_shift to tap_shift, by 5.9 ps at SS and 2.3 ps at FF
   * - electrical
     - FAIL
     - slew 0.341 ns against 0.32 ns on two pins at SS
       (rotation.rotation_sum[0][41]); scan_in[0] and scan_out[1] to
       scan_out[3] meet flops with no port buffer
   * - placement, grid, macros, lvs
     - PASS
     -
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - routing, power, ir, drc
     - not finished
     -

Top. The ``--only logic,function`` run (with the partition's tree-stage
views) passed design, size, structure, equiv, rtl, bench, coverage, gatesim
and mutants. Its crossings failed on the 24 scan inputs of the partitions,
which are now listed as a static crossing, and the ``--only
timing,crossings`` run on the routed partition's views then passed
crossings, corners and parasitics and failed:

- slack: setup -36 ps at SS on 14 endpoints (command_engine.tap_req_data
  into partition 4), and hold -111 ps at SS, -81 ps at TT and -66 ps at FF
  on up to 321 endpoints, the partitions' fold_out_data into the spine
  registers. The top's tree and repair were built against the tree-stage
  views, whose clock-to-output is longer than the routed partition's, as
  the tool notes warned for this kit.
- electrical: 55 pins over the 0.32 ns slew limit at SS (worst 0.513 ns on
  input buffers), and scan_out[27] without a port buffer.

The ``--only layout,decks`` run passed placement and grid, and failed
macros, because the abstract that the top was built with differs from the
routed partition's in 12 obstruction layers. The rest had not finished.

Own checks on the final databases: the scan flush passed on both levels
(partition 5 passed, chains of 1,256 and 1,257 flops; top 29 passed, 32,580
flops on a chain), and the level figures passed (17 of 17: SLVT 10.3% and
9.7%, partition utilization 58.96%, channels 9.72 um, no fakeram7_128x64).
The four-state simulation of the frozen RTL passed (12 of 12) and the
latency check passed (10 of 10: bin latency 13 of at most 14, rotation
latency 13 of at most 16). Flat timing across the hierarchy was not run on
this pass's results, because it reads the parasitics of both levels' timing
runs and the top's had not finished.
