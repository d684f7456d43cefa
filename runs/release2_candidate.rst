Release 2.0 candidate build
===========================

This session's build of all three levels on a replaced machine, from an
empty build folder (``/var/cache`` under ``build/``), run stage by stage with
``make`` and not as one ``make signoff``. It is therefore not the release
run that release 2.0 needs; it is the build from which the P = 8 figures of
the documents come. Slack is in ps, at SS (0.63 V, 100 C) and FF with 5%
OCV, 30 ps setup and 10 ps hold uncertainty, propagated clocks and the
sign-off command's extracted parasitics.

Builds
------

.. list-table::
   :header-rows: 1

   * - Level
     - Flow inputs
     - Threads
     - Result
   * - ``fdeq_part``
     - those of release 1.1 (commit cc2a25e), unchanged since
     - 11
     - equal to the ninth full pass, figure for figure (die 19,110 um2,
       setup +7.483 ps, hold +9.148 ps, 52,664 synthesized cells)
   * - ``fdeq_top``
     - those of release 1.1; the P = 8 changes of the top's configuration
       lie inside the variant ``p8`` only
     - 5
     - equal to the ninth full pass (setup +14.674 ps, hold +26.743 ps,
       11,808 synthesized cells, 763.84 mW)
   * - ``fdeq_top_p8``
     - commit 214114d (clock trunk with register tap delay, trunk nets named
       apart from their buffers, nets split at 80 um)
     - 6
     - see below

Verdicts
--------

Each ``signoff run`` was made on this build with ``-D results=`` the flow's
results folder::

   fdeq_part: SIGNOFF PASS fdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fdeq_top: SIGNOFF OPEN fdeq_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   fdeq_top_p8: SIGNOFF FAIL fdeq_top_p8 (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``fdeq_top``'s drc is the tool row of signoff/pending, tried again here:
11,248 M4.W.3 markers on 291 of 1,452 windows, and
``make check-sram-rails-fdeq_top`` puts all 11,248 on the M4 supply rails of
the 22 SRAMs in each of the 6 partitions.

The P = 8 top
-------------

The P = 8 top was built four times through the clock tree (run record
"P = 8 top, clock trunk and register tap delay") and twice to GDS. The
first GDS (commit 1ffaad1's trunk, nets split at 120 um) signed off with
setup +10.4 ps and hold +31.9 ps, but failed parasitics, electrical and,
through its netlist, every check that reads it: each trunk net carried the
name of the buffer that drove it, so the SPEF's node names read as that
buffer's pins (17 nets without parasitics) and Yosys refused the netlist
(``Cannot add cell clock_trunk_level1_column0_1 because a signal with the
same name was already created``). Three AHB read data nets read 451 to
582 ps of slew at SS. The second build names the trunk nets apart and splits
nets at 80 um in the variant ``p8``.

Second build, from its flow logs: global route without overflow on every
layer (M2 40.0%, M4 36.4%, M6 23.6%); detailed routing clean after the
routing repair; the routed setup repair (``flow/eco_vt.tcl``)::

    ECO before: setup -33.5 ps, hold 31.3 ps, 2 pins over their slew limit
    ECO after: setup 5.3 ps, hold 31.3 ps, 2 pins over their slew limit, 46 cells swapped

Sign-off, ``signoff run signoff/fdeq_top_p8.toml --record`` at 12 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +5.292 ps at SS (``top.rotation_estimator.column[1].sum[102]`` to
       ``centre_sum[131]``), output setup +8.1 ps at SS (``fold_out_data[2]``),
       hold +31.265 ps at FF
   * - electrical
     - FAIL: slew 398.9 ps at ``wire23245/A`` and 390.3 ps at ``wire19376/A``
       at SS against 320 ps, in functional and shift mode at every corner;
       both are scan input nets between repeaters about 150 um apart in
       the centre channel (``scan_in[31]``'s chain, and the chain into
       partition 4's ``scan_in[3]``; an earlier edition of this record called
       them AHB read data nets, which a later reading of the database did not
       bear out)
   * - clocks
     - clk insertion 693.8 ps (SS), 517.3 ps (TT), 417.9 ps (FF); hclk
       269.7, 202.2 and 164.5 ps; port register skew clk 25.5 ps (SS), 17.5 ps
       (FF), hclk 73.0 ps (SS), 45.7 ps (FF); clock slew 52.02 ps at TT
   * - ir, power
     - 1.79% on VDD, 1.78% on VSS (12.5 mV), against 2.5%; workload power
       1,020.1 mW (estimates)
   * - drc
     - FAIL on the tool row alone: 18,589 M4.W.3 markers on 390 of 1,947
       windows; ``make check-sram-rails-fdeq_top_p8``: 18,589 of 18,589 on the
       SRAM rails of 8 partitions. The pending row was added after this run
   * - parasitics, lvs, routing, equiv, gatesim, mutants, coverage and the rest
     - PASS (27 checks in all)
   * - record
     - N/A: ``--record`` wrote fdeq_top_p8's 16 figures into runs/signoff.csv

Flights and clocks, from the sign-off parasitics (``make p8-flights``,
``make p8-clock``; ``make top-flights``, ``make top-clock`` for P = 6)::

    flight bins: longest of 64 paths, top.bin_lanes.west_data[202]$_DFF_P_ -> top.bin_lanes.column[3].data[10]$_DFF_P_, 196.6 um, clock-to-output 83.4 ps, wire 250.2 ps (127.3 ps per 100 um), from the clock edge 333.6 ps, slack 551.2 ps
    clock slow: top's 2724 clk registers mean 693.8 ps; 8 partition pins 423.2 to 434.5 ps; partition internal latency 257.8 ps; partitions' registers 681.0 to 692.3 ps, skew between partitions 11.3 ps, -12.8 to -1.5 ps from the top's mean
    clock fast: top's 2724 clk registers mean 417.9 ps; 8 partition pins 255.2 to 263.6 ps; partition internal latency 160.3 ps; partitions' registers 415.5 to 423.9 ps, skew between partitions 8.4 ps, -2.4 to +6.0 ps from the top's mean
    (P = 6) flight bins: longest of 64 paths, bin_lanes.west_data[145]$_DFF_P_ -> bin_lanes.column[2].data[17]$_DFF_P_, 157.2 um, clock-to-output 155.4 ps, wire 141.7 ps (90.1 ps per 100 um), from the clock edge 297.1 ps, slack 624.4 ps
    (P = 6) clock slow: top's 2249 clk registers mean 654.7 ps; 6 partition pins 371.2 to 417.1 ps; partition internal latency 257.8 ps; partitions' registers 629.0 to 674.9 ps, skew between partitions 45.9 ps, -25.7 to +20.2 ps from the top's mean

Project checks on this build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - fdeq_top
     - fdeq_top_p8
   * - four-state simulation
     - 12 passed
     - 12 passed
   * - floorplan of the final top
     - 41 items passed, 0 failing
     - 50 items passed, 0 failing
   * - scan plan and flush
     - 28 chains, 32,586 flops, 30 passed
     - 36 chains, 43,117 flops, 38 passed
   * - flat timing across the hierarchy
     - 47 passed: setup +7.48 ps at SS, hold +13.02 ps at FF
     - 46 passed, 1 failed: setup -6.31 ps at SS in functional mode (``fold_out_data[2]``, TNS -17.78 ps); hold +13.02 ps at FF
   * - level figures
     - 29 passed
     - 33 passed: SLVT 10.4% of 25,104 cells, six channels of 9.74 um, no top cell or wire below M7 in the eight outlines
   * - SRAM rails (drc stand-in)
     - 11,248 of 11,248 markers on a rail
     - 18,589 of 18,589 markers on a rail
   * - latency figures, proofs, rebank latency (both P)
     - 14, 1 and 1 passed; rebank 29 and 29 passed
     -

``make handoff`` wrote all three levels' views and its manifest (33 files,
0 faults) and read each level's views in a fresh timing session in both
modes at all three corners: 268 passed, 0 failed. ``make own-cases``: 11
passed.

What this build does not show
-----------------------------

- No single ``make signoff`` ran; the levels were built and signed off
  stage by stage, at 11, 5 and 6 threads.
- ``signoff run --release`` was not run on any level.
- ``fdeq_top_p8`` fails sign-off on electrical (two slews) and on the drc
  tool row, and its flat timing misses setup by 6.31 ps (tables above).
- The P = 8 build's first GDS, with the trunk nets named as their drivers,
  is not kept; its figures above come from its log.
