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
