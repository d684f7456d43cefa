Release 2.0 build attempt
=========================

This session's work on the two misses of the P = 8 top (run record
"Release 2.0 candidate build"): the slew of long nets in the channels and
the flat-timing miss on an east output register. It holds one
``make signoff`` from an empty build folder at commit b345701, stopped at
the P = 8 top, and two further builds of the tops stage by stage. Slack is
in ps at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 10 ps hold
uncertainty and propagated clocks. "Flow" figures come from the flow's own
extraction in its routed setup repair (``flow/eco_vt.tcl``, functional
mode); "sign-off" figures from ``signoff run``.

Causes found
------------

- The two nets over the slew limit in the first P = 8 sign-off are scan
  input nets, not AHB read data nets as that build's record first said:
  ``scan_in[31]``'s chain (``wire19310`` at (295.0, 38.6) um driving
  ``wire23245`` at (344.5, 142.6) um, 153.6 um up the centre channel and
  along the spine's edge) and the chain into partition 4's ``scan_in[3]``
  (``wire23237`` to ``wire19376``, 142.6 um). Reading the placement stage
  by stage: after the placement repair the buffers of these chains stood
  over partition 4, at (349.3, 38.7), (357.3, 66.2) and (396.3, 103.3) um;
  the detailed placement moved them to the channel and the spine's edge, up
  to 62 um away, and the repair after global routing placed its own buffer
  for the first net at the spine's edge, 50 um off the net's path. The
  flow's extraction of the routed database read the same 398.9 and
  390.3 ps as sign-off.
- A repair of the routed database (extract, buffer each net over 90% of the
  limit halfway along its path, incremental global route, detailed route)
  was tried on that database and dropped: the detailed route, run on the
  whole routed top after the incremental global route, reported 652,545
  violations at 30% of its first pass, against 267 in the stock route.
- The estimate on the global routes (rerouted from that build's
  ``5_1_grt.odb``) read 252 ps on one failing net and under 200 ps on the
  other, and 343 ps on a net that passed once routed, so it cannot choose
  the nets. The rule after global routing measures them on placed cells
  along the path in the spine and the channels instead
  (``flow/fdeq_top/grt_slew.tcl``). On that build's database it found 23
  nets over 120 um, the two failing ones among them, and legalized every
  new buffer within 3 um of its place.
- Moving the input registers beside their pins as well (P = 8, first try):
  hold repair put up to three HB4xp67 delay cells (about 150 ps each at SS)
  in front of the west bin registers, and setup after the tree fell from
  +19.6 to -72.2 ps. Only output registers are moved.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit, threads
     - Result
   * - ``make -j4 signoff NUM_CORES=11 TOP_CORES=5 P8_CORES=6
       SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=7`` in a fresh clone with an
       empty build folder
     - b345701; 11 (partition), 5 (P = 6), 6 (P = 8)
     - ``fdeq_part``: SIGNOFF PASS, 29 passed, figure for figure the
       release build (die 19,110.3 um2, setup +7.483, hold +9.148, 52,664
       synthesized cells). The P = 8 top was stopped in detailed routing
       (its twin below had shown the result), so make stopped after the
       P = 6 top's routing; ``make top-gds`` and ``signoff run`` finished
       the P = 6 top in the same folder. ``fdeq_top``: SIGNOFF OPEN, 29
       passed, open drc (the tool row) alone
   * - P = 8, second build, in the session's build folder
     - b345701 (output registers at their pins, long nets split after
       global routing, nets split at 80 um), 6
     - tree +6.0; flow after routing -6.5, after 2 swaps -5.0, 1 pin over
       its slew limit (334.6 ps at ``wire20302/A``: a scan input net of
       174 um Manhattan from the centre channel's mouth to the east
       channel, along a die-edge strip). Worst paths: the input
       ``err_in_data[12]`` (-5.0, with the flow's 20 ps flat-timing margin
       on inputs) and the synchronous reset into ``fold_out_data[36]``
       (-1.5). Not signed off
   * - P = 6, in the session's build folder
     - 779ca90 (split between channels by the spine), 4
     - global route: 55 buffers for long nets (11 of the nets between
       channels); flow after routing -25.1, after 10 swaps +5.7, no pin over
       its slew limit. Sign-off: see below
   * - P = 8, third build, in the session's build folder
     - 779ca90 (split between channels, nets split at 120 um again), 6
     - tree +22.1; global route 110 buffers for long nets (20 between
       channels); flow after routing -46.5, after 13 swaps -16.3, no pin
       over its slew limit. The worst paths all end at output registers now
       beside the east pins (``fold_out_data[7]`` -16.3,
       ``fold_out_data[5]`` -16.2, ``[35]`` -16.0, ``[0]`` -15.6): each is
       the synchronous reset from ``bin_lanes.rst_n`` at the west end,
       about 500 um away, through a chain of 16 small repair buffers.
       Sign-off: see below

The P = 6 top of the one ``make signoff``
-----------------------------------------

``signoff run signoff/fdeq_top.toml`` on the clean folder::

   SIGNOFF OPEN fdeq_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +6.398 (``partition[0].part/tap_rsp_valid`` to
       ``ahb_slave.command_response[5]``), output setup +376.0
       (``fold_out_first``), hold +26.281 at FF
   * - electrical
     - worst slew 311.3 ps at ``wire11092/A`` against 320
   * - clocks
     - clock slew 46.29 ps at TT; port register skew clk 22.4 ps, hclk
       53.9 ps (SS)
   * - ir, power
     - 1.79%; 764.0 mW (estimates)
   * - drc
     - OPEN on the tool row: 12,038 M4.W.3 markers;
       ``make check-sram-rails-fdeq_top``: 12,038 of 12,038 on the SRAM
       rails of 22 SRAMs in each of 6 partitions
   * - record
     - 18 of 18 items passed against runs/signoff.csv
   * - the rest
     - PASS (29 checks in all)

Own checks on that folder: level figures 29 passed, final floorplan passed,
scan plan and flush 30 passed, four-state 12 passed, flat timing 47 passed
(setup +1.42 at SS in functional mode, hold +13.02 at FF). The release
build of P = 6 (release 1.1) had setup +14.7 and flat setup +7.48; its
output setup was not read here.

The drc tool row, tried again
-----------------------------

With signoff 1.6d, ``signoff run signoff/fdeq_top.toml --only drc`` on the
release 1.1 P = 6 database: 11,248 M4.W.3 markers on 291 of 1,452 windows,
as before, and no other rule. The row stays.

Later builds' sign-off
----------------------

``signoff run signoff/fdeq_top.toml`` on the P = 6 top built at 779ca90
(5 threads, started beside the P = 8 run) had not ended when this record
was written: lock, placement, size, structure, design, grid, crossings,
equiv, parasitics, electrical, macros, slack, bench, corners, constrained,
clocks, exceptions, sdc, power and coverage had passed; gatesim, drc, lvs,
ir, routing, rtl and mutants were still running. Its verdict is not
recorded here.

``signoff run signoff/fdeq_top_p8.toml`` on the P = 8 top built at 779ca90
(8 threads)::

   SIGNOFF FAIL fdeq_top_p8 (not signed off): 25 passed; failed: gatesim, slack, clocks, record; open: drc; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - PASS: no pin over its limit; worst slew 319.0 ps at ``place12903/A``
       (SS), against 398.9 ps in the first P = 8 sign-off
   * - slack
     - FAIL: setup -16.298 ps at SS, ``top.bin_lanes.rst_n`` to
       ``fold_out_data[7]``, 27 of 7,893 endpoints, -226 ps in all; output
       setup +370.6 ps (``fold_out_first``), against +8.1 ps in the first
       sign-off; hold +16.71 ps at FF (``err_in_data[46]`` to
       ``error_lanes.east_data[46]``)
   * - clocks
     - FAIL: port register skew of clk 98.2 ps (SS), 74.5 ps (TT), 61.6 ps
       (FF) against 50 ps, 18 of 486 port registers over, led by
       ``error_lanes.east_valid``; clock slew 61.28 ps at TT on one pin
       (``error_lanes.column[0].align_valid``) against 60 ps. Not traced
   * - gatesim
     - FAIL: 12 of 24 items; every run with Verilator's random start state
       (seed 2) stops at 2 ns on the write buffer's occupancy assertion in
       partition 4 (``rtl/part/fdeq_write_buffer.sv`` line 123), while rst_n
       is held low. The per-column reset registers of
       ``rtl/top/fdeq_core_reset.sv`` (``column_rst_n``) have no reset, so
       for the first cycle a column's partitions can see their reset high
       and take random state. The runs from all-ones and all-zeros start
       states pass, and the earlier builds passed seed 2
   * - drc
     - OPEN on the tool row: 18,589 M4.W.3 markers on 390 of 1,947 windows;
       ``make check-sram-rails-fdeq_top_p8``: 18,589 of 18,589 on SRAM rails
   * - record
     - FAIL: setup and cell area (3,681.5 against 3,762.4 um2) moved from
       runs/signoff.csv, which keeps the first P = 8 sign-off; a failing
       build is not recorded
   * - ir, power
     - 1.79%; 1,020.2 mW (estimates)
   * - the rest
     - PASS (25 checks in all)

Own checks on that build: level figures 33 passed (SLVT 11.9% of 24,325
cells), final floorplan passed, scan plan and flush 38 passed, four-state
12 passed, SRAM rails passed; flat timing 45 passed, 2 failed (setup
-16.30 ps at SS in functional mode, TNS -226.9 ps, on the same reset paths;
hold +5.71 ps at FF). The first build's flat miss on ``fold_out_data[2]``
is gone.

What this record does not show
------------------------------

- No ``make signoff`` has built all three levels at one commit to a
  verdict: the clean run's P = 8 top was stopped, and its flow inputs
  changed afterwards (779ca90).
- ``signoff run --release`` was not run on any level.
- The P = 8 top's setup misses at its output registers' synchronous reset
  (third build); the second build had it at -1.5 ps. Holding the output
  registers at the pins lengthened the reset net from the single reset
  register at the west end. Not yet done: a reset register near the east
  end, which is a change of the top's RTL and so of both builds.
