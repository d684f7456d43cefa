Tap memory rebank
=================

Each partition keeps its taps in two banks of 128 words x 128 bits. Local bin
c (0 to 255) is held in bank c[0] at word c[7:1], so the earlier bin of pair p
is word p of the even bank and the later bin is word p of the odd bank. The
layout of the 128-bit tap word is given in the interface specification,
section "Fields".

The kit's release withdraws fakeram7_128x64, the single-port shape that held
the taps, and the build drops it from the macro list. We move the taps onto
fakeram7_64x28, also single port, and keep the one-cycle read. History stays
on fakeram_256x64.

Macros
------

Sizes are the SIZE lines of the platform LEFs. Every signal pin of these
macros is on the west edge, on M4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Words x bits
     - Size (um)
     - Area (um2)
     - Signal pins
     - Use
   * - fakeram7_128x64
     - 128 x 64
     - 16.720 x 21.600
     - 361.15
     - 138
     - taps before the rebank, withdrawn
   * - fakeram7_64x28
     - 64 x 28
     - 14.630 x 6.000
     - 87.78
     - 65
     - taps
   * - fakeram_64x22
     - 64 x 22
     - 5.890 x 11.200
     - 65.97
     - 53
     - taps, fallback
   * - fakeram_256x64
     - 256 x 64
     - 16.720 x 42.000
     - 702.24
     - 139
     - history, unchanged

Old map
-------

Each bank was two fakeram7_128x64 side by side. The bank word was the macro
address, the first macro held tap bits 63:0 and the second bits 127:64. A
partition had 4 tap macros.

New map
-------

Each bank is 2 rows deep and 5 columns wide of fakeram7_64x28, which gives
128 words of 140 bits, 12 of them unused. A partition has 20 tap macros.

- Word bit 6 selects the row, and word bits 5:0 are the macro address.
- Column j (0 to 3) holds tap bits [28j+27:28j] in its bits 27:0.
- Column 4 holds tap bits 127:112 in its bits 15:0. Its bits 27:16 are
  written 0 and never read.

In the RTL the macro of row r and column j is ``gen_row[r].gen_column[j].macro``
inside each ``fdeq_tap_ram``. A global bin b and tap bit i land as follows,
with N = 256 P (1,536 in this build, P = 6):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - partition
     - (b mod N/2) mod P
   * - local bin c
     - 2 floor((b mod N/2) / P), plus 1 if b >= N/2
   * - bank, word w
     - c[0], c[7:1]
   * - row, macro address
     - w[6], w[5:0]
   * - column j, macro bit
     - floor(i / 28), i - 28 j

Examples at P = 6:

.. list-table::
   :header-rows: 1

   * - Global bin, tap bit
     - Partition, local bin
     - Bank, word
     - Macro (bank, row, column), address, bit
   * - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0, 0, address 0, bit 0
   * - 771, 127
     - 3, 1
     - 1, 0
     - 1, 0, 4, address 0, bit 15
   * - 750, 100
     - 0, 250
     - 0, 125
     - 0, 1, 3, address 61, bit 16
   * - 1,535, 56
     - 5, 255
     - 1, 127
     - 1, 1, 2, address 63, bit 0

Access and latency
------------------

A read sends the word address to the bank in the address cycle, and only the
five macros of the addressed row get ce_in. A copy of word bit 6 is registered
in the same cycle. In the data cycle that copy selects the row's 128 bits, and
the bank select (even or odd) follows in the same cycle ahead of the tap word
register, so the read data are registered in the cycle after the read, as
they were before the rebank. The bin path keeps its one-cycle read, and the
bin latency at the ports stays 12 cycles for even partitions and 13 for odd
ones.

The row select is known a cycle ahead, so the read cycle gains only 2:1
levels on the data (row, queue forwarding and bank). The kit's typical view
gives 218 ps from clock to rd_out for every fakeram shape, and the 10% derate
that sign-off applies makes it 240 ps. That leaves about 700 ps of the 1 ns
cycle, after the 30 ps setup uncertainty, for the selects, the wire from the
stack and the capture register.

The idle row's rd_out is undefined (the model drives X when ce_in is 0), and
the registered select never picks it. A write drives the same wd_in to both
rows of a column and enables only the addressed row. Each bank has its own
write queue (3 entries in the even bank, 1 in the odd bank), and a read of a
queued word takes it from the queue in place of the macro data. The wrapper
asserts that no macro gets two accesses in one cycle. The kit ships only an
empty stub for fakeram7_64x28, so the testbench uses its own model in
``tb/sram``.

Counts
------

Every macro is counted as 2 mW for static IR drop, an estimate because the
macros have no power views. Figures for the top are at P = 6.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
     - Fallback
   * - Tap macros a partition
     - 4
     - 20
     - 24
   * - History macros a partition
     - 2
     - 2
     - 2
   * - Macros a partition
     - 6
     - 22
     - 26
   * - Macros in the top
     - 36
     - 132
     - 156
   * - Macro area a partition (um2)
     - 2,849.09
     - 3,160.08
     - 2,987.71
   * - Bits a tap word, used of stored
     - 128 of 128
     - 128 of 140
     - 128 of 132
   * - Counted SRAM power (mW)
     - 72
     - 264
     - 312

The plan of record had P = 8, with 48 macros (96 mW counted) before the
rebank. At that count the rebank would give 176 macros and 352 mW.

Fallback
--------

If pin access fails on the fakeram7_64x28 stacks, we move the taps to
fakeram_64x22. Each bank is then 2 rows deep and 6 columns wide (128 words of
132 bits, 4 unused), and column j holds tap bits [22j+21:22j], except column 5,
which holds bits 127:110 in its bits 17:0 with bits 21:18 unused. The 64x22
has 11.2 um of pin edge for 53 pins, against 6.0 um for 65, which is about
2.3 times the edge length a pin. A stack of twelve would be 134 um high, and
with the 42 um history macro below it more than the 136.08 um core allows, so
the fallback needs its own floorplan and outline. Its counted SRAM power
(312 mW at P = 6) must then be checked against the IR budget again.

Check
-----

``scripts/check_rebank.py`` builds the map from the rules above and checks
that every tap bit of every local bin is stored in exactly one macro bit, that
no macro bit holds two tap bits, that every macro named is in the platform LEF
folder with the width and depth assumed, and that fakeram7_128x64 is not used.
It lists the spare bits of each word. ``--fallback`` and ``--old`` build the
other two maps, and ``--map`` reads a JSON map in the format that
``--write-map`` writes. ``--partitions`` sets P for the macro count in the
top and defaults to 8, so the runs below give 6. The script checks the map,
not a netlist. The absence of fakeram7_128x64 from the netlists is checked
separately.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``check_rebank.py --partitions 6``
     - PASS, 20 tap and 2 history macros (3,160.08 um2), 132 at P = 6, 12
       spare bits a word, bits 27:16 of column 4 in each row
   * - ``check_rebank.py --fallback --partitions 6``
     - PASS, 24 tap macros, 156 macros at P = 6, 4 spare bits a word, bits
       21:18 of column 5
   * - ``check_rebank.py --old --partitions 6``
     - FAIL, 1 withdrawn macro, 36 macros at P = 6. The bits of the old map
       are correct.
   * - ``check_rebank.py --map tests/cases/rebank_bad_map.json``
     - FAIL, 64 tap bits stored more than once. Column 4 of bank 0, row 0
       starts at tap bit 111, which column 3 already holds.

The failing run prints, among its lines::

   error: tap bit 111 of local bin 0 is stored 2 times: bank0.row0.col3 word 0 bit 27, bank0.row0.col4 word 0 bit 0
   error: ... and 61 more: tap bits stored more than once
   check_rebank: FAIL, 64 tap bits stored more than once

``tests/test_rebank.py`` runs all four cases under pytest.

Latency before and after the rebank
-----------------------------------

We run the top-level testbench on the whole top once with each map. For the
map before the rebank, ``tb/rebank`` holds a simulation copy of
``fdeq_tap_ram`` with the two macros of each bank side by side, as in the old
map above. Its macro is ``rebank_old_sram_128x64``, a behavioural model that
stands in for the withdrawn fakeram7_128x64, because the kit ships only an
empty stub for that shape. The model has a name of its own, and no synthesis
or sign-off file list names a file in ``tb/rebank``, so the withdrawn shape
cannot reach a netlist. The two builds share every other source, the write
buffers and the history macros included.

``make check-rebank-latency`` builds both with Verilator and runs all twelve
bench cases on each. It fails unless every run passes and both maps print the
same figures. The bench prints the worst partition, which is an odd one. The
even partitions are one cycle faster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench run
     - Bound
     - Before the rebank
     - After the rebank
   * - bin latency (cycles)
     - workload
     - 14
     - 13
     - 13
   * - bin latency, first pair after a gap (cycles)
     - gaps
     - 14
     - 13
     - 13
   * - rotation latency (cycles)
     - rotation
     - 16
     - 13
     - 13
   * - block interval (cycles)
     - workload
     - 256
     - 256
     - 256

The bench compares every folded line in its exact cycle, so a run that passes
has the latency that it prints. Note that the tap bank does not set that
latency, because the valid pipeline of the partition does not pass through it.
A bank that answers a cycle late leaves ``fold_out_valid`` in its cycle and
corrupts the data, and the bench stops at the first folded line. The case in
``tests/cases/rebank_late_read`` is the old map's bank with one more read
stage, and ``make case-rebank-latency`` shows that the check fails on it::

   FAIL rebank:bench/old/workload: BENCH FAIL cycle 13: fold_out lane 0 (partition 0, pair 0, folded bin 0) X I: expected 0x023, got 0x000
   FAIL rebank:bin_latency_cycles: printed by no run of the old map
   rebank latency: 5 passed, 6 failed

The check keeps its logs and the Verilator objects under
``build/checks/rebank``. It builds with two threads and takes about two
minutes, nearly all of it in the two builds.
