Slew measure build
==================

The tops' long-net split after global routing takes the driver, the loads
and the worst routed wire into account, and both tops are laid out again
from the changed flow. The partition is that of the reset register build,
unchanged. Slack is in ps at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps
setup and 10 ps hold uncertainty and propagated clocks; sign-off figures
come from ``signoff run``.

Cause
-----

In the reset register build (commit e930f4a) one pin of ``fdeq_top_p8``
read 392.6 ps of slew at SS against 320 ps: ``_19727_/E``, an OR5 input of
the centre OR of the tap responses, driven by a BUFx2 (``place13751``)
116 um away along the spine. The long-net split at global route
(``flow/fdeq_top/grt_slew.tcl``) chose nets by the length of their path
alone, 120 um, so it left the net whole, and the routed repair
(``flow/eco_vt.tcl``) only swaps threshold voltages, which could not make up
72 ps.

A probe of that build's sign-off database and extraction (a scratch
OpenROAD session, not part of the build) listed every top net with its
worst load slew at SS, its driver and its path length:

- The failing net had 7,025 ohm and 34.7 fF on 116.3 um, 60.4 ohm and
  0.298 fF per um with vias and coupling; a BUFx2 net of 109 um on the same
  spine had 3,520 ohm and read 273 ps. The global router's guide for the
  failing net runs mostly on M2.
- Over 2,837 routed one-load top nets longer than 60 um at P = 8, the
  resistance per um had a median of 25.2 ohm, a 99th percentile of 41.9 and
  a maximum of 66.6 (a 73 um net); the capacitance a median of 0.201 fF, a
  99th percentile of 0.285 and a maximum of 0.359. At P = 6 (1,707 nets) the
  figures were 26.2, 42.4 and 50.6 ohm, and 0.195, 0.295 and 0.326 fF.
- Timed with the cells' Liberty on a placement estimate of the final
  database whose wire has 60 ohm and 0.30 fF per um, the failing net read
  386.9 ps (1.5% under its extracted slew), and nets that read under 320 ps
  once routed up to 399.5 ps. With the failing net's own 60.4 ohm and
  0.298 fF on the global-route database it read 387.0 ps.

Mend
----

``flow/fdeq_top/grt_slew.tcl`` now measures every candidate net (at most 8
loads, no clock, supply or port net) on that estimate, with
``LONG_NET_WIRE_OHM_UM = 60.4`` and ``LONG_NET_WIRE_FF_UM = 0.298``, and
splits a net whose worst load slew is over ``LONG_NET_SLEW_PS = 300`` while
its driver's inputs are not, as it splits a net longer than 120 um. Each
round rebuilds the timer's graph, times all nets, splits, and legalizes
that round's buffers. Where the split leaves setup below zero on the global
routes, setup is repaired again by sizing, threshold voltage and pin swaps
only, and the split runs again.

The mend took five trials at global route, each judged there:

1. The estimate on every net at once: nets behind a chain of slow drivers
   read over 1,000 ps, a split of the last net could not mend them, and the
   split stopped after eight rounds (FLW-0952) at both tops.
2. Driver inputs held at their slews on the platform's wire
   (``set_assigned_transition``): each net's loads are also other drivers'
   inputs, so the held slews hid the nets' own; not built.
3. A net counts only where its driver's inputs are under the limit: new
   buffers were read with no input slew, because the timer's graph was not
   rebuilt, and the split again stopped after eight rounds. With the graph
   rebuilt by ``sta::network_changed`` the split ended (609 buffers at
   P = 6, 889 at P = 8), but that command also dropped the constraints, and
   the stage wrote an SDC without clocks; the run was stopped.
   ``sta::network_changed_non_sdc`` keeps them.
4. The split then cost setup on the global routes: P = 6 from +16.8 ps to
   +10.3 ps, P = 8 from +11.3 ps to -0.7 ps. A setup repair after it first
   stopped on EST-0104 (the split's edits left the estimator's record of
   changed nets pending; a full placement estimate clears it). Repaired to
   the stage's 25 ps margin, P = 8 came to +25.1 ps with hold unchanged at
   +33.5 ps, and P = 6 to +25.3 ps with hold at -2.5 ps.
5. A hold repair after that at P = 6 (56 buffers) took setup to -7.6 ps.
   So the repair runs only where the split leaves setup below zero, which
   at this build is the P = 8 top alone.

Build
-----

At commit f90914d, ``make -j2 top-gds p8-gds NUM_CORES=10 TOP_CORES=7
P8_CORES=7`` on the build folder of the reset register build. The flow's
configuration changed, so make ran both tops again from synthesis; the
partition was up to date. The placed pictures came out identical, byte for
byte, to those of the reset register build.

- Global route, P = 6: worst setup slack +16.8 ps before the split and
  +10.3 ps after it, hold +20.5 ps; 609 buffers in 4 rounds (578 nets by
  slew in the first). No setup repair (slack above zero).
- Global route, P = 8: +11.3 ps before the split and -0.7 ps after it, hold
  +38.0 and +33.5 ps; 889 buffers in 5 rounds (784 nets by slew in the
  first); after the setup repair +25.1 ps, hold +33.5 ps, and the split's
  second pass found no net.
- Detailed routing: 0 violations at both tops (48.6 and 58.6 minutes at 7
  threads).
- Routed repair (``flow/eco_vt.tcl``) at its old 5 ps margin: P = 6 setup
  -15.9 ps before, +5.5 ps after 17 threshold-voltage swaps, one pin over
  its slew limit before (mended by a swap of its driver flop); P = 8 setup
  +17.9 ps, hold +18.4 ps, no pin over its slew limit, nothing to do.
- The P = 6 top's first sign-off run (figures recorded, then replaced)
  ended in SIGNOFF OPEN with only drc open and setup +5.5 ps, but the
  project's flat timing check failed: ``flat:setup/func/slow: WNS -0.02
  ps`` on ``partition[1].part/tap_rsp_data[96]`` to
  ``ahb_slave.command_response[96]``. The tops' routed repair now aims at
  10 ps (commit 3d49ac1). The P = 6 top's finish and routed repair were run
  again by hand with the Makefile recipe's commands: 25 swaps, setup
  +11.0 ps on the flow's extraction. The P = 8 top was above 10 ps before
  its repair, so its database is what the 10 ps margin gives too, and it
  was not run again.

Sign-off
--------

``signoff run --record -j 7`` (P = 8) and ``-j 8`` (the P = 6 top's
second run), with ``-D results=build/flow/results``::

   fdeq_top: SIGNOFF OPEN fdeq_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   fdeq_top_p8: SIGNOFF OPEN fdeq_top_p8 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   handoff check: 268 passed, 0 failed
   own checks at P = 6 and level-free: 9 passed, 0 failed; sram rails at P = 6: 1 passed
   own checks at P = 8: 5 passed, 0 failed; sram rails at P = 8: 1 passed

The partition's report is that of the reset register build (SIGNOFF PASS,
28 passed); the tops' levels check read it. The electrical check of
``fdeq_top_p8``, which failed on the reset register build before its slew
rows were listed as pending, passes without them.

.. list-table::
   :header-rows: 1

   * - Figure
     - fdeq_top (P = 6)
     - fdeq_top_p8
   * - setup at SS
     - +11.0 ps (``partition[0].part/tap_rsp_valid`` to
       ``ahb_slave.command_response[69]``)
     - +17.9 ps (``command_engine.rot_shift[2]`` to
       ``rotation_estimator.scaled[80]``)
   * - output setup at SS
     - +396.9 ps
     - +317.7 ps
   * - hold at FF
     - +21.0 ps
     - +18.4 ps
   * - port register skew clk (worst corner) / hclk (SS)
     - 38.7 (FF) / 38.1 ps
     - 24.9 (SS) / 57.1 ps
   * - clock slew at TT
     - 49.67 ps
     - 44.67 ps
   * - worst slew
     - 286.6 ps at SS (``_18079_/A``)
     - 296.7 ps at SS, 308.1 ps at FF (``_19725_/A1``), limit 320
   * - IR drop, power (estimates)
     - 1.79%, 763.9 mW
     - 1.79%, 1,019.8 mW
   * - drc (tool row)
     - 11,153 M4.W.3 markers, all on SRAM rails
     - 18,173 M4.W.3 markers, all on SRAM rails
   * - flat timing
     - 47 passed: setup +5.98 ps (SS), hold +13.02 ps (FF)
     - 47 passed: setup +7.48 ps (SS), hold +9.44 ps (FF)
   * - level figures, four-state, scan plan
     - 29, 12 and 30 passed (SLVT 9.0% of 19,654 cells; 32,469 scan flops)
     - 33, 12 and 38 passed (SLVT 7.9% of 24,663 cells; 42,960 scan flops)

CI dry runs: at commit 68649c4 9 passed, 0 failed in 1,732 s with the
machine otherwise idle, and at commit c18985e 9 passed, 0 failed in
2,017 s, each in a clean
clone with an empty HOME and PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin,
CI_JOBS=2 and NUM_CORES=2 at nice 19, beside the sign-off runs. An earlier
one at commit f90914d passed 9 of 9 in 3,327 s.

What this record does not show
-------------------------------

- ``signoff run --release`` was not run on any level of this build.
- The spine flights and the partitions' clock arrivals at the tops were not
  measured.
- The long-net measure times the slow corner only; the P = 8 top's worst
  slew is at FF (308.1 ps).
- Flat timing at P = 8 reads hold +9.44 ps at FF, 9 ps under the sign-off
  figure with the partition's views.
- The measure did not cover every pin at P = 6: before the routed repair
  the flow's extraction found ``_18079_/A`` over its limit, on a net driven
  by an SDFHx1 flop 67 um away, and the repair mended it by a
  threshold-voltage swap of that flop.
