Reset register build
====================

The core reset's assertion taken from a register on clk, the case that
drops rst_n at points inside a cycle in every phase of a block, and one
``make signoff`` of both tops from the changed RTL. Slack is in ps at SS
(0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 10 ps hold uncertainty
and propagated clocks; sign-off figures come from ``signoff run``.

Cause
-----

``fdeq_core_reset`` formed the output registers' synchronous reset,
``output_enable = core_rst_n && release_delay[2]``, from the reset
synchronizer's output with gates only, and the same net opened the clock
gates of the matrix state (``state_load = update | !rst_n``) and of CONFIG
(``config_load``) and reset ``core_ready``, ``command_acknowledge`` and
``command_response``, which cross into hclk. The synchronizer's output falls
at once, at any time in the cycle, so a fall close to an edge could reach
some of the 122 (P = 6) or 162 (P = 8) output registers before the edge and
others after it.

Rule and case first
-------------------

The model now delivers every folded bin due up to two cycles after the
cycle in which rst_n falls (``tracker.RESET_DELIVERED``), and the new case
``reset_phase`` drops rst_n twelve times in back-to-back traffic, so that
the last bin delivered before each reset is the last, first, second, third,
fourth, 129th, 130th or 255th of a block, or none, in a gap of 7 cycles
(three resets). The bench lets rst_n fall at 0.02, 0.3, 0.55, 0.8 and 0.98
of a period after the rising edge, one point a reset in turn, and fails any
``fold_out_valid`` from the fourth cycle after the fall cycle up to the
release. ``tb/run_bench.sh reset_phase core_reset reset_command`` on the RTL
of commit a45d643:

.. code-block:: text

   reset_phase    FAIL  BENCH FAIL cycle 275: fold_out_valid 0, expected 1 for pair 127 of the even partitions
   core_reset     FAIL  BENCH FAIL cycle 1137: fold_out_valid 0, expected 1 for pair 50 of the even partitions
   reset_command  FAIL  BENCH FAIL cycle 866: fold_out_valid 0, expected 1 for pair 42 of the odd partitions

With the bench's idle bound set to 2 cycles, ``reset_phase`` fails on the
mended RTL: ``cycle 276: fold_out_valid 1, 2 cycles after the rst_n fall in
cycle 274``.

Mend
----

``core_reset.reset_sample`` takes the synchronizer's output on clk, and the
register ``core_rst_n`` behind it resets the top's own logic. The output
registers' enable is a register in the fold lanes (``fold_lanes.output_enable``,
next value ``reset_sample && release_delay[1]``), and the rotation
estimator has its own (``rotation_estimator.gradient_enable``, next value
``core_rst_n && release_delay[1]``, so that synthesis does not merge the two:
with one next value it did, and one register drove the east output
registers and the estimator's column registers). The partitions' column
reset registers still take the synchronizer's output; synthesis merges them
with ``reset_sample``. ``READY_DELAY`` is 142, so core_ready rises 146
cycles after rst_n rises, as before (an iverilog probe of
``fdeq_core_reset``). ``tb/run_bench.sh`` passes its 13 runs at P = 6 and at
P = 8.

Build
-----

One ``make -j4 signoff NUM_CORES=10 TOP_CORES=7 P8_CORES=7
SIGNOFF_PART_JOBS=2 SIGNOFF_TOP_JOBS=7 SIGNOFF_FLAGS=--record`` from an
empty build folder at commit c087103's RTL (the partition built first by
``make part-gds part-abstract NUM_CORES=10``).

- Global route: P = 6 worst setup slack +16.8 ps, P = 8 +11.3 ps (the flow's
  estimate); P = 8 had two pins over the 320 ps slew limit on the estimate,
  ``_19727_/E`` (an OR5 of the centre tap-response OR, 414 ps) and
  ``wire22040/A`` (350 ps); the long-net split added 49 and 105 buffers.
- Clock balance at P = 8: mean 698.4 ps over 2,567 registers (-12.8 to
  +12.9 ps), partitions -2.7 to -0.5 ps from the mean.
- The bench first took the twelve phase resets as a thirteenth run,
  ``reset_phase``; the partition's first sign-off of this build failed
  design on ``bench/runs: 13 runs (at most 12)``, so the resets moved into
  the core_reset case (commit e930f4a) and the partition was signed off
  again.
- Flow after the routed repair (``flow/eco_vt.tcl``): P = 6 setup -4.6 ps
  before and +9.6 ps after 6 threshold-voltage swaps, hold +24.6 ps, no
  pin over its slew limit; P = 8 setup +10.4 ps, hold +23.0 ps, one pin over
  its slew limit (``_19727_/E``), which no swap mended.
- The make run's own sign-off runs of the tops were stopped at their start,
  because the top's levels check needs the partition's run, which was then
  being repeated; each top was signed off by hand afterwards with
  ``signoff run --record -j 6`` (P = 6) and ``-j 7`` (P = 8). The make run
  was stopped in its own checks, which were then run by hand on the same
  folder; the hand-off views and their check (268 passed) and the
  partition's scan flush come from the make run.
- A routed ECO for the P = 8 slew (``flow/fdeq_top/eco_slew.tcl``) was run
  once by hand: ``place13751`` BUFx2 to BUFx5, the two nets rerouted
  (detailed route 37 minutes at 7 threads), then on its own extraction
  setup +11.1 ps, hold +23.5 ps and still one pin over its slew limit. Its
  result was set aside, and the flow's database restored byte for byte
  before the sign-off run.

Sign-off
--------

::

   fdeq_part: SIGNOFF PASS fdeq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fdeq_top: SIGNOFF OPEN fdeq_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   fdeq_top_p8: SIGNOFF OPEN fdeq_top_p8 (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   handoff check: 268 passed, 0 failed
   own checks: 16 passed, 0 failed (10 with P = 6 and the level-free ones, 5 at P = 8, then sram rails at P = 8)
   scan: 5 passed, 0 failed; PASS scan-case

The P = 8 line is from its second whole run. Its first, started before the
slew miss was listed in signoff/pending, ended in ``SIGNOFF FAIL
fdeq_top_p8 (not signed off): 27 passed; failed: electrical; open: drc``
with the same figures. Record was written (``--record``) at each level, so
it reads N/A. The
partition's figures equal those already recorded, figure for figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - fdeq_top (P = 6)
     - fdeq_top_p8
   * - setup at SS
     - +9.6 ps (``partition[1].part/tap_rsp_valid`` to
       ``ahb_slave.command_response[83]``)
     - +10.4 ps (``command_engine.rot_shift[2]`` to ``rotation_estimator.scaled[80]``)
   * - output setup at SS
     - +396.2 ps
     - +314.7 ps
   * - hold at FF
     - +21.3 ps
     - +23.3 ps
   * - port register skew clk (worst corner) / hclk (SS)
     - 35.9 (FF) / 38.6 ps
     - 22.7 (SS) / 56.2 ps
   * - clock slew at TT
     - 49.20 ps
     - 43.93 ps
   * - worst slew at SS
     - 317.3 ps
     - 392.6 ps at ``_19727_/E`` (limit 320)
   * - IR drop, power (estimates)
     - 1.79%, 763.7 mW
     - 1.79%, 1,019.6 mW
   * - drc (tool row)
     - 11,248 M4.W.3 markers, all on SRAM rails
     - 18,589 M4.W.3 markers, all on SRAM rails
   * - flat timing
     - 47 passed: setup +4.77 ps (SS), hold +13.02 ps (FF)
     - 47 passed: setup +7.48 ps (SS), hold +13.02 ps (FF)
   * - level figures, four-state, scan plan
     - 29, 12 and 30 passed (SLVT 9.2% of 19,094 cells; 32,469 scan flops)
     - 33, 12 and 38 passed (SLVT 8.1% of 23,879 cells; 42,960 scan flops)

CI dry runs: at commit e930f4a 9 passed, 0 failed in 2,035 s, and at commit
ba57fcd (the code of the build with the pending rows and the ECO trial
script) 9 passed, 0 failed in 1,772 s, each in a clean
clone with an empty HOME and PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin,
CI_JOBS=2 and NUM_CORES=2 at nice 19, beside the layout and sign-off runs.

What this record does not show
------------------------------

- ``signoff run --release`` was not run on any level of this build.
- The spine flights and the partitions' clock arrivals at the tops were not
  measured.
- No simulation models the rst_n pin's delay or the synchronizer's
  aperture; the specification's fifth cycle rests on reading the RTL and
  the SDC's 1 ns bound.
