Seventh full pass
=================

The sixth pass's build folder was lost with its machine before the top was
routed (runs/sixth_full_pass.rst). This pass rebuilt both levels from an
empty build folder on commit fdc4c64, with no input changed since the
sixth pass. The partition ran ``make part-place NUM_CORES=10`` (the thread
count of the fifth pass, whose placement the sixth pass had reused), then
``make -j2 signoff NUM_CORES=11 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14``
built the partition from the tree stage, the top from its netlist, the
hand-off views, both sign-off runs and the project's own checks. The RTL is
commit 44b6ad2's frozen RTL. Slack is in ps.

Partition
---------

Placement took 14 min; from the tree stage to the hand-off views took
about 58 min at 11 threads. Every stage figure below equals the sixth
pass's: the same inputs at the same thread counts gave the same result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - placement
     -
     -
     - 56% utilization (10,443 um2 of cells and macros)
   * - tree, repaired
     - +16.1
     - +13.7
     - far leaf rule: 2 leaves of the gated request clock split (4
       registers each)
   * - detailed route
     -
     -
     - 14,563 violations after the first iteration, then 1,857, 1,376,
       39, 1, 1 and 0
   * - routed repair
     - -1.2, then +17.2
     - +8.8
     - sign-off's functional SDC; 4 swaps; 0 pins over the slew limit
   * - sign-off
     - +17.1 (SS)
     - +8.8 (FF)
     - setup rot_in_valid into back_rotation's multiplicand; hold
       tap_access.host_word[44] into tap_rsp_data[44]

The partition's sign-off run, at 4 threads beside the top's flow, took 26
min and ended ``SIGNOFF PASS fdeq_part: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults``, with lock passed against the
locked limits.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding (from the run's report)
   * - slack
     - PASS
     - setup +17.1 ps at SS, hold +8.8 ps at FF, output hold +51.9 ps at
       FF; shift mode hold +8.8 ps
   * - clocks
     - PASS
     - clock slew 38.161 ps at TT (request_data[41], 0 of 5,027 pins over
       60 ps); port register skew 32.7 ps at SS, 28.0 at TT, 25.0 at FF
       (kill_address[4], 0 of 628 port registers over 50 ps)
   * - electrical
     - PASS
     - worst slew 309.4 ps at SS against 320 ps; worst load 11.87 fF of
       23.04
   * - ir
     - PASS
     - VDD 0.305% (2.13 mV, at an even tap SRAM), VSS 0.295%
   * - routing
     - PASS
     - 0 violations, 0 opens of 58,032 signal nets, 0 shorts
   * - drc
     - PASS
     - the deck's 258 rules on the sampled windows; the GDS holds every
       wire and cell of the database
   * - mutants
     - PASS
     - 30 of 30, control 18 of 20
   * - coverage
     - PASS
     - 316 of 316 lines, 114 of 114 branches
   * - every other check
     - PASS or N/A
     -

With 4 threads free during the top's detailed routing, the same run was
made again with ``--record`` into a folder of its own, so that
runs/signoff.csv holds this pass's partition figures.

Top, first build
----------------

The top's flow ran from its netlist at 11 threads, beside the partition's
sign-off run: about 1 h 5 min from the partition's views to the top's GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - placement, long-wire split
     -
     -
     - 759 nets over 120 um split by buffers
   * - tree, balance step
     -
     -
     - far leaf rule split no leaf; partitions -8.1 to +5.0 ps from the
       mean of the top's 2,249 registers (748.4 ps)
   * - tree, repaired
     - +23.5
     - -37.9
     - placement parasitics
   * - global route, repaired
     - +17.2
     - +19.2
     - no overflow; 4 pins over the slew limit in the flow's estimate
   * - detailed route
     -
     -
     - 6,847 violations after the first iteration, then 675, 17, 1, 1
       and 0
   * - routed repair
     - -0.1, then +6.2
     - +28.6
     - 2 swaps; 5 pins over the slew limit, then 4

The top's sign-off run (14 threads) took 32 min and ended ``SIGNOFF FAIL
fdeq_top (not signed off): 27 passed; failed: record; open: drc,
electrical``. Levels passed on the partition's PASS.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding (from the run's report)
   * - slack
     - PASS
     - setup +6.2 ps at SS (err_in_data[31] into error_lanes.east_data[31]);
       hold +28.6 ps at FF (a scan input inside bin_lanes to error_lanes);
       output hold +37.8 ps at FF (ahb_hreadyout)
   * - clocks
     - PASS
     - clock slew 48.55 ps at TT; port register skew 13.3 ps (clk) and
       39.2 ps of 125 (hclk) at SS
   * - electrical
     - OPEN (listed as pending)
     - 4 pins over the 320 ps slew limit at SS: wire14812/A 417.6 ps,
       wire14817/A 397.6, wire10919/A 382.2, wire14824/A 363.8
   * - ir
     - PASS
     - VDD 1.784% (12.5 mV), VSS 1.702%, 264 bump points a rail
   * - routing, lvs
     - PASS
     - 0 violations, 0 opens of 22,498 signal nets, 0 shorts
   * - drc
     - OPEN (tool row)
     - 12,436 M4.W.3 markers, no other rule; the project's check puts all
       12,436 on the M4 supply rails of the partitions' SRAMs
   * - levels
     - PASS
     - the partition's report says PASS
   * - record
     - FAIL
     - cell area 2,927.4 um2 against the recorded 2,674.4 (within 53.5),
       hold 28.6 ps against the recorded 2.7 (within 20): runs/signoff.csv
       held the fourth pass's figures, before the long-wire split
   * - mutants
     - PASS
     - 29 of 30, control 19 of 20; survivors 19 and 111 as before
   * - every other check
     - PASS or N/A
     -

The four slew pins are one fault. Each is the input of a buffer at the
mouth of the east channel (x = 293 um, y = 1 to 81 um) driven from a
buffer at the mouth of the west channel (x = 148 um), and each net carries
a south-edge scan input (scan_in[8], [11], [16], [17], [23]) to the chains
of partitions 2, 4 and 5. The global router ran them through the 2.16 um
strip between partition 2 and the die edge, on M2 and M3 (route guides of
the nets). The strip holds no row, so the placement's long-wire split could
not put a buffer there, and M2's 46 ohm/um over 145 um gives the slew.

The project's own checks on this build all passed: flat timing 47 of 47
(setup +7.87 ps at SS, hold +11.72 ps at FF; the partitions' registers now
arrive 7.99 ps before the top's mean at SS, against 16.78 ps after it in
the fifth pass), the four-state run, the level figures (SLVT 10.2% and
8.7%, partition utilization 59.32%, channels 9.72 um), the latency figures
(13 and 13 cycles), the SRAM rail check, the tap access proof, and the scan
flush of both levels (5 and 29 passed).

Top, second build: edge strips closed below M6
----------------------------------------------

Commit 16f3446 adds flow/fdeq_top/grt_strips.tcl, which gives the strips
between the partitions and the die edge no global-routing capacity on M2
to M5. The top was rebuilt with ``make top-gds NUM_CORES=11`` in a build
folder of its own, holding a copy of this pass's partition and the top's
netlist, so that the first build's results stayed untouched while its
checks ran. Make redid the top from its netlist, since its configuration
had changed; placement and the tree came out as in the first build (same
inputs, same thread count), and the stages from global routing differ.
Its results then replaced the first build's in build/, the hand-off
views were written again, and the top's sign-off run and the project's own
checks were run as ``make signoff`` runs them, the sign-off run with
``--record`` (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Notes
   * - tree, repaired
     - +23.5
     - -37.9
     - as in the first build
   * - global route, repaired
     - +23.1
     - +23.0
     - no overflow; 2 pins over the slew limit in the flow's estimate
       (first build: 4, worst 481 ps)
   * - detailed route
     -
     -
     - 6,651 violations after the first iteration, then 824, 534, 20 and 0
   * - routed repair
     - -22.6, then +6.9
     - +27.2
     - 23 swaps (setup: 11 AHB response capture flops to SLVT, 8 OA21
       gates to LVT and one to SLVT, a rotation estimator flop; slew: two
       wire buffers); 4 pins over the slew limit, then 2

Global routing to the GDS took about 58 min. The top's sign-off run (14
threads, with ``--record``, since the long-wire split had moved the cell
area 9% from the figures recorded in the fourth pass) took 32 min and
ended ``SIGNOFF OPEN fdeq_top (not signed off): 27 passed; open: drc,
electrical; not applicable: frozen, antenna, rebuilt, faults, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or finding (from the run's report)
   * - slack
     - PASS
     - setup +6.9 ps at SS (partition[0].part/grad_out_data[0] into
       rotation_estimator.column[0].sum[15]); hold +27.6 ps at FF
       (err_in_data[16] into error_lanes.east_data[16]); output hold
       +41.0 ps at FF (ahb_hreadyout)
   * - clocks
     - PASS
     - clock slew 45.12 ps at TT; port register skew 16.9 ps (clk) and
       36.9 ps of 125 (hclk) at SS
   * - electrical
     - OPEN (listed as pending)
     - 2 pins over the 320 ps slew limit at SS: wire9906/A 378.1 ps,
       wire14825/A 328.6 ps
   * - ir
     - PASS
     - VDD 1.784% (12.5 mV), VSS 1.702%
   * - routing, lvs
     - PASS
     - 0 violations, 0 opens of 22,122 signal nets, 0 shorts
   * - drc
     - OPEN (tool row)
     - 12,589 M4.W.3 markers, no other rule
   * - levels
     - PASS
     - the partition's report says PASS
   * - mutants, coverage
     - PASS
     - 29 of 30, control 19 of 20; lines 99.5%, branches 99.0%
   * - every other check
     - PASS or N/A
     -

The two slew pins are of the same kind as the first build's four: each is
the input of a buffer at the mouth of the east channel, fed over about
145 um from a buffer at the mouth of the west channel, on nets of
south-edge scan inputs (scan_in[13] to partition 3, scan_in[11] to
partition 2). The route guides show why the rule did not remove them: the
global router still ran them on M2 along partition 2's south edge, in the
routing cells (0.57 um high) that straddle the partition's outline and in
the 1.06 um inside the outline that the partition's abstract leaves free
of obstruction (its M2 obstruction starts at y = 1.057 um). The edge-strip
rule, which ends at the outline, leaves both open. A wider rule, 5 um into
the partitions, was tried with global routing alone on a copy of this
build's tree-stage database and failed with congestion (GRT-0116), and so
did a rule 1.2 um into the partitions, just past their M2 obstruction's
edge. A likely cause, not checked on the congestion map, is the south pin
band, whose pins east of x = 151.2 um and west of x = 141.48 um stand in
front of partitions 2 and 0 and reach the channel only through the strips.
The committed rule is the one that ran here.

The project's own checks on the second build, run as ``make signoff``
runs them, all passed: flat timing 47 of 47 (setup +2.08 ps at SS, hold
+11.74 ps at FF; the partitions' registers arrive 5.96 ps before the
top's mean at SS), the four-state run (12 passed), the level figures (19
passed: SLVT 10.2% of 57,498 cells and 9.0% of 20,118 cells, partition
utilization 59.32%, channels 9.72 um, no fakeram7_128x64 in any netlist),
the latency figures (13 and 13 cycles), the SRAM rail check (12,589 of
12,589 markers on SRAM supply rails), the tap access proof, and the bad
inputs of each check. The scan flush of both levels is given in the
README's table.

Not done in this pass
---------------------

- The two slew pins of the second build are not closed; the next tries
  are to close only the partition's unobstructed margin to global routing,
  or to take the south-edge scan nets up the west channel and along the
  spine through a buffer placed there.
- ``make signoff`` was not run again on the second build as a whole: its
  top was built with ``make top-gds`` in a folder of its own and then run
  through the same sign-off and checks by hand, so the partition's run
  under make (on identical partition results) stands for both builds.
- The CPU was shared: the partition's recording run and the second build
  ran beside the first build's sign-off and checks, so the times above are
  not those of an idle machine.
