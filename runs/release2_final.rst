Release 2.0 build
=================

The three failures of the P = 8 top in the run record "Release 2.0 build
attempt" (setup at the east output registers, port register skew and clock
slew, gate-level simulation from one random start), their causes and fixes,
a build of both tops at the fixed commit in the session's build folder, and
one ``make signoff`` from an empty build folder in a fresh clone. Slack is in
ps at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 10 ps hold
uncertainty and propagated clocks; sign-off figures come from
``signoff run``.

Causes found and fixes
----------------------

- Setup at the east output registers (-16.3 ps at SS). Reading the placed
  P = 8 database of commit 779ca90: the reset register sat at x = 294 um,
  the die centre; the output enable ran west through an OR2 and repair
  buffers to the AOI21 at x = 107 um, beside column 0's spine registers,
  which formed the register's data (``even_spine | odd_stagger`` gated by
  the output enable), and the bit then ran through 15 BUFx3 to the output
  register at x = 570 um, beside its pin. The hook that moves output
  registers to their pins (run record "Release 2.0 build attempt") had left
  the gate behind. Fix: the column register of the folded bins now holds the
  even partition's word ORed with the odd partition's spine register
  (``rtl/top/fdeq_fold_lanes.sv``; the same values in the same cycles, 40
  registers a column fewer), so the data gate has one private input, and
  the hook moves a register's data gate with it when that gate drives
  nothing else and has at most one input net of its own. At P = 8 it moved
  161 gates with 162 output registers, at P = 6 121 with 122.
- Port register skew of clk (98.2 ps at SS against 50). The 18 registers
  over the limit sat on ``clkbuf_leaf_13_clock_column_2_regs``, below
  ``clkbuf_1_1__f_clock_column_2_regs``, a tree buffer that drove nine
  buffers and one register. The balance step had put four buffers in front
  of that tree buffer to bring its own register group to the mean, which
  delayed every leaf below it: its log ended with groups from -14.5 to
  +86.5 ps. Fix (``flow/cts_repair.tcl``): where a group's leaf buffer also
  drives clock buffers, gates or partitions, the delay buffer goes behind it
  at the centroid of the group's own registers, which move to it. The P = 8
  tree of the build below ended the balance at -12.5 to +9.1 ps over its
  groups (registers -13.7 to +13.6 ps).
- Gate-level simulation from random start seed 2. The cause is not the one
  that record gave. A bench built from that run's command with a print in
  the write buffer's check showed the check firing at 1.5 ns, the second
  clock edge, with the partition's reset high: the top's column reset
  register and the partition's reset register after it held random start
  values until the reset from the port had passed through them. The three checks of the partition's RAM
  modules now start once their reset has been seen (a check-only register
  that starts at 0, left out of synthesis by ``ifndef SYNTHESIS``). With
  the register visible to synthesis, the partition's netlist changed (35
  more cells from a different mapping) and its rebuild at 11 threads missed
  hold by 4.9 ps at FF on ``scan_in[2]``; behind ``ifndef SYNTHESIS`` the
  partition synthesizes to the released netlist, source attributes aside,
  and the sign-off rtl check passes. The old P = 8 netlist with the new
  partition RTL passed all 48 runs (12 cases, seeds 1 to 3 and all ones).

Builds
------

- P = 8 in the session's build folder at commit 284cb60 (4 threads, the
  released partition's views): tree +12.9 / +38.9; ``signoff run`` without
  drc, lock, mutants and coverage: 24 passed, slack, clocks, electrical and
  gatesim (24 of 24) among them; levels failed on that folder's stale
  partition report and record on moved figures.
- One ``make -j4 signoff NUM_CORES=11 TOP_CORES=5 P8_CORES=6
  SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=7`` in a fresh clone of commit
  a561235 with an empty build folder (08:08 to about 11:30 UTC). Its
  partition's final netlist is byte for byte the released one.

The one ``make signoff`` at a561235
-----------------------------------

::

   fdeq_part: SIGNOFF PASS fdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fdeq_top: SIGNOFF FAIL fdeq_top (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults
   fdeq_top_p8: SIGNOFF FAIL fdeq_top_p8 (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults
   handoff check: 268 passed, 0 failed
   own checks: 16 passed, 0 failed; own check cases: 11 passed, 0 failed; scan: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - fdeq_top (P = 6)
     - fdeq_top_p8
   * - setup at SS
     - +15.0 ps (``bin_in_data[27]``)
     - +6.4 ps (``rot_shift[0]`` to ``rotation_estimator.scaled[100]``)
   * - output setup at SS
     - +392.3 ps
     - +378.0 ps
   * - hold at FF
     - +24.1 ps
     - +27.4 ps
   * - port register skew clk / hclk (SS)
     - 21.1 / 52.7 ps
     - 23.5 / 52.0 ps
   * - clock slew at TT
     - 45.73 ps
     - 55.06 ps
   * - worst slew at SS
     - 273.4 ps
     - 312.4 ps (limit 320)
   * - IR drop, power (estimates)
     - 1.79%, 764.0 mW
     - 1.79%, 1,019.3 mW
   * - drc (tool row)
     - 11,696 M4.W.3 markers
     - 18,589 M4.W.3 markers
   * - record
     - FAIL: cell area and timed endpoints moved (the fold-lane merge takes
       120 registers out, 480 endpoints)
     - FAIL: cell area 3,557.4 against 3,762.4 um2, timed endpoints 15,618
       against 16,258

Own checks in the same run: level figures 29 and 33 passed (SLVT 12.2% of
19,481 cells at P = 6), flat timing 47 and 47 passed, four-state 12 and 12
passed, SRAM rails passed, latency figures 14 passed, scan flush passed.
``signoff run --release`` on the partition of that build (from the clone):
SIGNOFF PASS, 29 passed.

What this record does not show
------------------------------

- The record check failed at both tops because their figures moved with
  the fold-lane merge and had not been recorded before the run. A
  ``--record`` run on that build's tops was started after it; whether its
  file was committed is stated in the README.
- ``signoff run --release`` was not run on the tops. A release run takes no
  pending row, so their drc tool row would fail it, as at release 1.1.
- The layout pictures in runs/ are still those of commit 779ca90.
