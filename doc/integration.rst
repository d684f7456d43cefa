Integration notes
=================

Horsham-FDEQ is the frequency-domain polarization tracker of one subcarrier.
It is delivered as the top ``fdeq_top``, which holds P hardened partitions
``fdeq_part`` and the spine logic between them. The released build has
P = 6, so a block is N = 1,536 bins and the subcarrier runs at 3 GBd. The
full-rate build ``fdeq_top_p8`` has P = 8 (N = 2,048, 4 GBd) with the same
partition, and section "The P = 8 top" gives where it differs. Everything
before that section is the P = 6 build. The core clock
``clk`` runs at 1.0 GHz and the fabric clock ``hclk`` at 400 MHz. The block
is built on ASAP7 and routes signals up to M7, with M8 and M9 for power.
Ports, registers and stream timing are specified in document "Interface",
and these notes cite it by section rather than repeat it.

Every figure below that was measured on a layout is given once, in the
table of section "Measured figures", with the run that made it. That table
is the one to refresh after a new run.

Levels and views
----------------

``make handoff`` copies the views of every level (``fdeq_part``,
``fdeq_top`` and ``fdeq_top_p8``) into ``build/handoff``, one folder a level,
and writes ``MANIFEST.txt`` beside them. The top's GDS
already holds the partitions' layout, but its netlist only instantiates
``fdeq_part`` six times, so a flat netlist or flat timing needs the
partition's netlist and SPEF as well.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - View
     - fdeq_part
     - fdeq_top
     - Notes
   * - GDS
     - ``fdeq_part.gds``
     - ``fdeq_top.gds``, with the partition's GDS merged in
     - The SRAMs (fakeram7_64x28, fakeram_256x64) are cells without
       layout, because the kit has none.
   * - LEF abstract
     - ``fdeq_part.lef``, signal pins on M5 along the north edge, supply
       pins on M6
     - ``fdeq_top.lef``
     -
   * - Liberty
     - ``fdeq_part_slow.lib`` (SS, 0.63 V, 100 C),
       ``fdeq_part_typical.lib`` (TT, 0.70 V, 25 C),
       ``fdeq_part_fast.lib`` (FF, 0.77 V, 0 C)
     - ``fdeq_top_slow.lib``, ``fdeq_top_typical.lib``,
       ``fdeq_top_fast.lib``
     - Each corner is written in a session of its own, because with two
       corners loaded the fast view took the slow clock-to-output. The
       boundary arcs end at pin registers and pass through no SRAM, but
       the timing inside both levels was done with the SRAMs'
       typical-only views, derated 10%, so every SRAM path is an
       estimate.
   * - Netlist
     - ``fdeq_part.v``
     - ``fdeq_top.v``, partitions as instances of ``fdeq_part``
     - Final netlists, after the routed threshold-voltage swaps.
   * - SPEF
     - ``fdeq_part_slow.spef``, ``fdeq_part_typical.spef``,
       ``fdeq_part_fast.spef``
     - ``fdeq_top_slow.spef``, ``fdeq_top_typical.spef``,
       ``fdeq_top_fast.spef``
     - ASAP7 has one set of extraction rules, so the three files of a
       level hold the same extraction.
   * - SDC
     - ``fdeq_part_func.sdc``, ``fdeq_part_shift.sdc``
     - ``fdeq_top_func.sdc``, ``fdeq_top_shift.sdc``
     - Written from the final database with the tree built
       (``scripts/handoff_sdc.tcl``): the mode's sign-off SDC is read with
       propagated clocks and written back, so every port delay stands as a
       number against its reference register pin, and the file names no
       file of the sign-off command. ``make handoff`` then reads each
       level's views together in a fresh timing session and fails on any
       error or unconstrained endpoint.
   * - Manifest
     - ``MANIFEST.txt``, for both levels
     -
     - One line a file with its size, SHA-256, the flow result or
       constraint file that it copies and the database behind it, headed
       by the commit of the checkout that wrote it. ``make handoff`` fails
       when a view differs from its source.

Pins and budgets
----------------

Every top pin sits on the edge that faces its neighbour. The pin placer
orders the pins within each region, so their positions move from run to run.
The positions of the last run are in "Measured figures".

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 20 24

   * - Edge
     - Ports
     - Clock
     - Budget (max, min)
     - Source of the budget
   * - west, on M4 within the spine's height
     - ``bin_in_valid``, ``bin_in_first``, ``bin_in_data[191:0]``
     - clk
     - input 400 ps, 0
     - specification target for bins in, since the FFT abuts this edge
   * - east, on M4 within the spine's height
     - ``fold_out_valid``, ``fold_out_first``, ``fold_out_data[119:0]``
     - clk
     - output 400 ps, 0
     - specification target for folded bins out
   * - east
     - ``err_in_valid``, ``err_in_first``, ``err_in_data[47:0]``
     - clk
     - input 500 ps, 0
     - specification target for the error spectrum, whose FFT sits
       beyond the IFFT
   * - south, at the channel nearest the die centre (the west one of two
       at P = 6)
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - hclk
     - input 1.125 ns, 0
     - specification target for AHB-Lite
   * - south
     - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - hclk
     - output 1.125 ns, 0
     - specification target for AHB-Lite
   * - south
     - ``clk``, ``hclk``
     -
     - clock pins
     - section "Clocks"
   * - south
     - ``rst_n``, ``hresetn``
     - none
     - 1.0 ns to the reset synchronizers, no removal check
     - timing exception of the SDCs, with its reason there
   * - south
     - ``scan_en``
     - none
     - held constant in each mode
     - section "Scan"
   * - south
     - ``scan_in[27:0]``, ``scan_out[27:0]``
     - clk, hclk (chain 27)
     - input and output 4 ns, 0, in shift mode, untimed in func
     - the top's shift-mode limit
   * - north
     - none
     -
     -
     -

Each budget is the share of the cycle outside the block. The SDCs drive
every input with BUFx2_ASAP7_75t_R and load every output with 10 fF, in both
modes, with 30 ps of setup and 10 ps of hold uncertainty and 5% OCV. The
functional budgets also hold in shift mode, so every port keeps its hold
check there.

Note that a budget counts from the mean clock arrival over the top's
registers of that clock, not from the clock pin. A neighbour whose launch or
capture registers are clocked at that mean sees the budget as written. Any
offset between the neighbour's clock and that mean comes out of the budget,
and the insertion delay in "Measured figures" gives the mean at each corner.
A minimum of 0 means that the neighbour's data must hold until that mean
arrival.

The AHB-Lite budget of 1.125 ns is 45% of the hclk period. The reset pins
reach only the asynchronous clears of their synchronizers, so they are bound
to one core cycle and have no removal check.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, shift
     - Drives
   * - clk
     - ``clk``, south edge
     - 1.0 ns
     - 10 ns
     - every partition, the spine lanes, the rotation estimator and the
       command engine
   * - hclk
     - ``hclk``, south edge
     - 2.5 ns
     - 10 ns
     - the AHB-Lite slave

The two clocks are asynchronous. They meet only in the host command channel,
whose request, acknowledge and core_ready each pass a two-flop synchronizer
while the command and response words are held still. The SDCs bound every
path between the clocks to 1.0 ns and drop hold on them. The integrator's
clocks need no phase relation. hclk may stop while no transfer or command is
in flight. The core keeps processing.

The top's tree is the tree builder's, followed by a balance step that puts
the partitions' registers, the gated registers and the ungated leaf groups
at the mean arrival of the top's registers (design plan, section "Clock
structure"). Both clocks rise from the south pins through the west middle
channel to the spine. Insertion delay, the skew between partitions and the
skew at the port registers are given at SS and FF in "Measured figures".
The partition's own tree starts at its clk pin, and its insertion delay is
in the partition's Liberty views as the minimum and maximum clock tree path.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous and active low. Each enters a
two-flop synchronizer of its own, asserted at once and released on its
clock. Past the synchronizers every reset is synchronous, so clk must run
while rst_n is low and hclk while hresetn is low. The core's synchronizer
feeds the partitions' column reset registers and one register on clk, from
which the top's own logic and the output registers take the reset, so that
every folded bin at the port is whole or absent. The slave takes hresetn's
fall from its synchronizer at once, as the AHB-Lite master takes the same
reset, so its outputs are not defined in the hclk cycle in which hresetn
falls. The two resets are
independent and may be asserted alone, in either order, or together. The
outcome of each is specified in document "Interface", section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Alone it does
     - First transfer accepted after it
   * - rst_n
     - Clears the datapath and CONFIG to their defaults and drops bins.
       Folded bins due at the port up to the second cycle after the cycle in
       which rst_n falls are delivered, ``fold_out_valid`` is 0 from the
       fifth cycle after it, and every folded bin before that is whole.
       After the release the taps are initialized, which ends within 160 clk
       cycles. STATUS.core_ready rises 146 clk cycles after rst_n rises,
       after the initialization has ended, and reaches STATUS through the
       slave's synchronizer. The host side keeps running, and STATUS.cmd_error
       keeps its value.
     - The bin port starts a block with the first ``bin_in_first`` after
       the initialization and drops earlier bins. An error block is used
       only for a block received in full since the reset, so the first
       one used belongs to the first complete block and arrives with the
       third. The slave answers reads at once and CMD and DATA writes with
       ERROR until core_ready is 1.
   * - hresetn
     - Returns the slave and its side of the handshake to idle and clears
       STATUS.cmd_error. The core keeps CONFIG, its taps and matrix, and
       keeps processing.
     - A transfer may start in the first hclk cycle after hresetn
       rises. The slave holds ``ahb_hreadyout`` low in its data
       phase until it leaves reset, then decodes it. CMD and DATA writes
       are answered ERROR until STATUS.busy falls, at least two hclk cycles
       later. Bins and errors are not affected.

The block gives the bin source no ready signal. A source must either wait
160 clk cycles after rst_n rises before its first block, or wait for the host
to read STATUS.core_ready as 1. Both resets must be held high during scan
shift, since the synchronizer flops are not on a chain.

Stream rules
------------

The streams are valid-only, with no backpressure. The sources must keep
these rules:

- Pair rule. In local cycle c of a block, lane q carries the earlier bin of
  pair p = c/2 (bin P p + q) when c is even, and the later bin (bin
  P p + q + N/2, with N/2 = 768) in the next valid cycle. A block is 256
  valid cycles marked by ``bin_in_first`` in its first cycle. Gaps of any
  length are allowed between blocks. A gap inside a pair stops the use of
  the error block in the block's slots from that pair on. Document
  "Interface", sections "Bin mapping" and "Stream rules".
- Error frame timing. The error spectrum of block n arrives with input
  block n+2, aligned to it cycle for cycle, so ``err_in_valid`` and
  ``err_in_first`` repeat ``bin_in_valid`` and ``bin_in_first`` of block
  n+2. Lane m carries partition 2m's error in the cycle of the earlier bin
  and partition 2m+1's in the cycle of the later bin. The error source must
  take its timing from the same frame timing as the bin source, because the
  block gives no timing output ahead of its input. A source that waits for
  ``fold_out_first`` of block n+2 is 12 cycles too late. An error block
  out of that timing is not used, and one whose ``err_in_first`` falls in
  a later bin's cycle also ends the error block in use, so that no error
  reaches another bin's taps. Document "Interface", sections "Bin mapping"
  and "Stream rules".
- Output framing. ``fold_out_first`` marks the output cycle of folded bin
  2m of pair 0 of every block, also the first block after a core reset or
  after a ``bin_in_first`` inside a block. The IFFT must frame its blocks
  on it rather than count valid cycles. ``fold_out_data`` is 0 while
  ``fold_out_valid`` is 0. Document "Interface", sections "Bin mapping" and
  "Outputs when not valid".

The latencies between the ports are fixed, and they are given in document
"Interface", section "Timing at the top ports".

Host map
--------

The slave takes word transfers only and answers without wait states, except
for ERROR, which takes the two cycles that AHB-Lite prescribes. Commands are
posted to CMD and their completion polled in STATUS. The register map, the
opcodes, CONFIG, the mapping from a global bin to a partition and local bin,
and the ERROR rules are in document "Interface", section "Host interface".
Tap access timing and the outcome of requests that meet are in its sections
"Tap access" and "Requests that meet".

Scan
----

Scan is full. The flow swaps every flop except the synchronizers' for a scan
flop and stitches each level's chains by location within one clock domain,
so no chain mixes clocks. Once the clock tree is built, each chain is
ordered so that the flops of one clock gate, and within it of one leaf
buffer, follow one another, which keeps the chain's ends and its length.
The chains of partition q pass through the top without a register, from
``scan_in[4q+k]`` to ``scan_out[4q+k]``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
     - Flops
     - Output
   * - ``scan_in[4q+k]``, ``scan_out[4q+k]``, q = 0 to 5, k = 0 to 3
     - chain k of partition q
     - clk
     - 1,257
     - inverted
   * - ``scan_in[24]``, ``scan_out[24]``
     - top chain 0
     - clk
     - 748
     - true
   * - ``scan_in[25]``, ``scan_out[25]``
     - top chain 1
     - clk
     - 748
     - true
   * - ``scan_in[26]``, ``scan_out[26]``
     - top chain 2
     - clk
     - 749
     - inverted
   * - ``scan_in[27]``, ``scan_out[27]``
     - top chain 3
     - hclk
     - 173
     - inverted

The scan flops have only an inverting output, so a chain with an odd number
of flops delivers its data inverted at ``scan_out``. The chains hold 32,586
flops in all, and the longest takes 1,257 shift cycles to load, 12.57 us at
the shift rate.

- Shift runs with scan_en = 1 and both clocks at 100 MHz (10 ns). The
  shift-mode budget of ``scan_in`` and ``scan_out`` is 4 ns, counted from the
  mean arrival of the chain's clock at the top's registers.
- ``scan_en`` is timed as a static signal. It must be set before the first
  shift edge and held until after the last, and the flow bounds its path to
  5 ns (half a shift period) with no hold check. It also drives the test
  enable of every clock gate, so every gated register shifts.
- A capture cycle with scan_en = 0 is timed as the functional mode.
- ``rst_n`` and ``hresetn`` are held high while the chains shift.

Power
-----

The top's supply pins are its VDD and VSS straps on M9, 2 um wide on a
pitch of 40/7 um. M8 and M9 carry power only. The chip is assumed to feed
each rail through bumps on a 40 um lattice, each landing on an M9 strap of
its rail under a pad of about 16 um. The sign-off drop analysis takes three
points along that strap under each pad (at -6, 0 and +6 um) as ideal
sources. The sites are derived from the top's floorplan by
``scripts/power_sources.py`` and written into the ``[power]`` table of the
top's sign-off configuration, so the package must place its bumps there.

.. list-table::
   :header-rows: 1

   * - Rail
     - First site (x, y)
     - Pitch in x and y
     - Sites
     - Source points
   * - VDD
     - 13.937, 13.937 um
     - 40 um
     - 11 x 8
     - 264
   * - VSS
     - 33.937, 33.937 um
     - 40 um
     - 11 x 8
     - 264

The VSS lattice is the VDD lattice moved by half a pitch in x and in y. The
partition's supply pins are its M6 straps (64 for each rail, 0.288 um wide
on a 2.16 um pitch), on which the top's M7 straps land across the whole
partition.

The specification allows 3% of static drop on each rail. The drops of the
two levels add, so the limit is split as 0.5% for the partition and 2.5% for
the top (3.5 mV and 17.5 mV of 0.7 V). Nearly all of the current crosses the
top's mesh from the bumps, while inside a partition it travels only from the
nearest M6 strap, so the top gets the larger share. The derivation is in
the design plan, section "Power grid".

The specification counts each SRAM macro as 2 mW (``power.macro_mw``). The
sign-off analysis counts each of them at its Liberty power for the workload
run, about 2.8 mW, plus that 2 mW, so about 4.8 mW, and the grids are sized
for that. A partition has 22 SRAMs, 132 at P = 6. At the top each partition
is one load, drawn from its M6 pins. Every power and drop figure
rests on the SRAMs' typical-only views and on the 2 mW estimate, so all of
them are estimates.

Measured figures
----------------

The top's figures come from the build of run record "Slew measure build"
(commit 3d49ac1) where the run column says "slew measure", from the build
of run record "Reset register build" (commit e930f4a) where it says "reset
register", and
otherwise from the eighth full pass (run record "Eighth full pass") or the
pass that the column names. The partition of the reset register build gave
the eighth pass's sign-off figures, figure for figure. The ninth pass built the same design from an empty folder in one
``make signoff`` and gave the same netlists, timing views and parasitics
(equal files but for the date line of the SPEF) and the same sign-off
figures, so the eighth pass's figures stand for it. Timing is with extracted parasitics, 5% OCV and propagated
clocks. An insertion delay is the mean clock arrival over a level's
registers, midway between early and late, as the sign-off command measures
it. The rows marked "flat session" were read in the seventh pass from the
flat design (top and six partitions, sign-off netlists and extracted
parasitics, functional sign-off SDC) in a timing session of its own, and
are not part of a sign-off report. They were not measured again on the
eighth pass's build.

.. list-table::
   :header-rows: 1
   :widths: 28 26 10 16 20

   * - Figure
     - Value
     - Limit
     - Run
     - Source
   * - Sign-off verdict
     - partition SIGNOFF PASS (28 checks passed; reset register build), top
       SIGNOFF OPEN (28 passed, drc open on the tool row)
     -
     - slew measure
     - sign-off reports
   * - Die, top
     - 438.528 x 321.3 um
     -
     - eighth
     - top sign-off report
   * - Die, partition
     - 138.24 x 138.24 um (19,110 um2)
     - 19,245 um2
     - eighth
     - partition sign-off report, goals
   * - Partition utilization, final (placed)
     - 60.04% (56.50%)
     - 56%
     - eighth
     - level figures check
   * - Pins, south
     - 154 (94 on M5, 60 on M3) in the mouth of the west middle channel,
       x = 140.5 to 149.5 um
     -
     - eighth
     - pin script
   * - clk insertion delay, top's registers
     - SS 663.5 ps, TT 506.1 ps, FF 418.5 ps
     -
     - slew measure
     - top sign-off report, clocks
   * - hclk insertion delay, top's registers
     - SS 234.0 ps, TT 175.8 ps, FF 143.6 ps
     -
     - slew measure
     - top sign-off report, clocks
   * - Partition insertion delay from its clk pin
     - SS 309.4 ps, TT 222.2 ps, FF 173.8 ps
     -
     - eighth
     - partition sign-off report, clocks
   * - Partition clock tree path in its views (minimum to maximum, rise)
     - SS 223.5 to 292.1 ps, FF 137.8 to 182.7 ps
     -
     - eighth
     - partition Liberty views
   * - clk arrival at the six partition clk pins
     - SS 421.2 to 486.5 ps, FF 270.7 to 326.0 ps
     -
     - seventh, top 2nd build
     - flat session
   * - Each partition's mean register arrival less the top's mean
     - SS -31.2 ps (partition 4) to +34.3 ps (partition 0), FF -7.1 ps
       (partition 4) to +48.3 ps (partition 0)
     -
     - seventh, top 2nd build
     - flat session
   * - Port register skew, top, clk
     - SS 26.9 ps, TT 34.8 ps, FF 38.7 ps
     - 50 ps
     - slew measure
     - top sign-off report, clocks
   * - Port register skew, top, hclk
     - SS 38.1 ps, TT 27.7 ps, FF 21.6 ps
     - 125 ps
     - slew measure
     - top sign-off report, clocks
   * - Port register skew, partition
     - SS 38.3 ps, TT 31.2 ps, FF 26.9 ps
     - 50 ps
     - eighth
     - partition sign-off report, clocks
   * - Clock slew at TT
     - top 49.67 ps, partition 51.84 ps (reset register build)
     - 60 ps
     - slew measure
     - sign-off reports, clocks
   * - Worst slack, top
     - setup +11.0 ps (SS), hold +21.0 ps (FF)
     - 0
     - slew measure
     - top sign-off report, slack
   * - Worst slack, partition (SRAM paths are estimates)
     - setup +7.5 ps (SS), hold +9.1 ps (FF)
     - 0
     - eighth
     - partition sign-off report, slack
   * - Flat timing across the hierarchy, both modes
     - setup +7.48 ps (SS), hold +13.02 ps (FF)
     - 0
     - eighth
     - flat timing check
   * - Slew, top
     - 0 pins over; worst 286.6 ps at SS
     - 320 ps
     - slew measure
     - top sign-off report, electrical
   * - Static drop, top (estimate)
     - VDD 1.79% (12.5 mV), VSS 1.78%
     - 2.5%
     - slew measure
     - top sign-off report, ir
   * - Static drop, partition (estimate)
     - VDD 0.305% (2.13 mV), VSS 0.286%
     - 0.5%
     - eighth
     - partition sign-off report, ir
   * - Power of the workload run (estimate)
     - partition 126.2 mW (reset register build), top 763.9 mW
     -
     - slew measure
     - sign-off reports, power
   * - Scan flush
     - 28 chains, 32,586 flops passed
     - every chain
     - eighth
     - scan flush of the final netlists
   * - DRC at the top
     - 11,153 M4.W.3 markers, all on SRAM supply rails
     - stock-block classes
     - slew measure
     - top sign-off report, drc, and the SRAM rail check

Open at hand-off
----------------

The partition signs off and the top does not. The top's one open check is
listed as pending with its figure.

- DRC at the top, a tool row. The top's drc draws an SRAM as its pin shapes
  only, so each via enclosure of the partitions' SRAM grids reads as an M4
  width of twice the minimum (M4.W.3). The project's rail check puts every
  marker on an SRAM supply rail. No other rule fires. The check covered a
  sample of windows, not the whole die.
- Each level's verdict comes from a sign-off run made with ``--record`` on
  the build on which it was made (run records "Reset register build" for the
  partition and "Slew measure build" for the tops), so record reads N/A
  there.
- The GDS of both levels has no SRAM layout, and every timing, power and
  drop figure that involves an SRAM rests on its typical-only views.
- The sign-off drop counts each SRAM at about 4.8 mW where the
  specification counts 2 mW (section "Power").
- The top's Liberty views were written from the top's flow SDC, which
  drives every input, the clock pins too, with BUFx2_ASAP7_75t_R, so their
  arcs include that driver.

The P = 8 top
-------------

``fdeq_top_p8`` is ``fdeq_top`` with eight partitions under a wrapper of its
own name. It reads the same partition views, and it uses the same SDCs,
locked limits, clocks, modes and port budgets as ``fdeq_top``. Its ports are
those of ``fdeq_top`` at the widths of P = 8, and every latency is the same
as at P = 6. Document "Interface", section "What depends on P", lists the
widths, the lane map, N, the partitions that a host command can address and
the scan chains. The floorplan, spine, clock trunk and power grid are derived
in the design plan, section "Derivative at P = 8".

``make handoff`` writes its views like those of ``fdeq_top``, named
``fdeq_top_p8.*`` in ``build/handoff/fdeq_top_p8``, in the same manifest. Its
netlist instantiates ``fdeq_part`` eight times.

The die is 586.512 x 321.3 um: two rows of four partitions round a 40.5 um
spine, with 9.744 um channels. The die centre (x = 293.256 um) lies in the
middle of the channel between columns 1 and 2, so the south pins, the clock
entry and the rise to the spine use that channel. There is no choice between
two channels as at P = 6.

Pins and budgets at P = 8
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 20 24

   * - Edge
     - Ports
     - Clock
     - Budget (max, min)
     - Pins and places
   * - west, on M4 within the spine (y = 140.4 to 180.9 um)
     - ``bin_in_valid``, ``bin_in_first``, ``bin_in_data[255:0]``
     - clk
     - input 400 ps, 0
     - 258 of 421
   * - east, on M4 within the spine
     - ``fold_out_valid``, ``fold_out_first``, ``fold_out_data[159:0]``
     - clk
     - output 400 ps, 0
     - 228 of 421, with the error pins
   * - east
     - ``err_in_valid``, ``err_in_first``, ``err_in_data[63:0]``
     - clk
     - input 500 ps, 0
     -
   * - south, mouth of the centre channel (x = 288.884 to 297.628 um), M3 and
       M5
     - AHB-Lite inputs and outputs, as at P = 6
     - hclk
     - input and output 1.125 ns, 0
     - 170 of 212, all south pins
   * - south
     - ``clk``, ``hclk``
     -
     - clock pins
     -
   * - south
     - ``rst_n``, ``hresetn``
     - none
     - 1.0 ns to the reset synchronizers, no removal check
     -
   * - south
     - ``scan_en``
     - none
     - held constant in each mode
     -
   * - south
     - ``scan_in[35:0]``, ``scan_out[35:0]``
     - clk, hclk (chain 35)
     - input and output 4 ns, 0, in shift mode, untimed in func
     -
   * - north
     - none
     -
     -
     -

The budgets are those of the P = 6 build and count from the same reference,
the mean clock arrival over the top's registers of that clock. The places are
those at every second track, as in the design plan, and the pin placer orders
the pins within each region. The south pins of the last build stand at
170 pins (93 on M5, 77 on M3) at x = 288.5 to 297.4 um (read from the final
database of the run record "Release 2.0 candidate build").

Clocks at P = 8
~~~~~~~~~~~~~~~

The clocks, periods and crossings are those of section "Clocks". Both clocks
enter in the mouth of the centre channel. clk rises in that channel to a root
at the spine centre and runs as a balanced trunk along the spine to one tap
pair at each column centre, 9 buffers and about 383 um from the pin to every
tap. One tap of a column drives the tree of the column's spine registers and
clock gates, and the other drives the column's two partition clk pins
directly. After the tree, buffers in front of every register tap (7 in this
build, the same in each column) bring the top's registers level with the
partitions' registers, which lie the partition's internal latency behind its
pin; the balance step of the P = 6 build then runs as before. hclk keeps the
tree builder's tree.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - Figure
     - SS
     - FF
     - Limit
   * - clk insertion delay, top's registers
     - 693.8 ps
     - 417.9 ps
     -
   * - hclk insertion delay, top's registers
     - 269.7 ps
     - 164.5 ps
     -
   * - clk arrival at the eight partition clk pins
     - 423.2 to 434.5 ps
     - 255.2 to 263.6 ps
     -
   * - skew between partitions (spread of their mean register arrivals)
     - 11.3 ps (-12.8 to -1.5 ps from the top's mean)
     - 8.4 ps (-2.4 to +6.0 ps from the top's mean)
     -
   * - port register skew, top, clk
     - 25.5 ps
     - 17.5 ps
     - 50 ps
   * - port register skew, top, hclk
     - 73.0 ps
     - 45.7 ps
     - 125 ps
   * - clock slew at TT
     - 52.02 ps
     -
     - 60 ps
   * - flat timing across the hierarchy, both modes
     - setup -6.31 ps (functional mode, fails)
     - hold +13.02 ps
     - 0

The figures come from the run record "Release 2.0 candidate build": the
sign-off report of ``fdeq_top_p8`` (clocks), ``make p8-clock`` on its
parasitics, and ``make check-flat-timing-fdeq_top_p8``. Flat timing fails
setup in functional mode at SS by 6.31 ps on the east output register of
``fold_out_data[2]``: that register sits near column 0, about 500 um from
its east edge pin, and the flat session times the output budget from a
reference register inside a partition, 16 ps earlier than the top's own
mean, where the top's sign-off, which times it from the top's mean, keeps
+8.1 ps. Hold and every other mode and corner pass.

Power at P = 8
~~~~~~~~~~~~~~

The supply pins, the grid and the bump assumption are those of section
"Power", over the wider die. The bump lattice keeps its 40 um pitch a rail,
which gives more sites:

.. list-table::
   :header-rows: 1

   * - Rail
     - First site (x, y)
     - Pitch in x and y
     - Sites
     - Source points
   * - VDD
     - 13.937, 13.937 um
     - 40 um
     - 15 x 8
     - 360
   * - VSS
     - 33.937, 33.937 um
     - 40 um
     - 14 x 8
     - 336

The sites are written into the ``[power]`` table of
``signoff/fdeq_top_p8.toml`` by ``scripts/power_sources.py``. The top's
share of the drop stays 2.5% (17.5 mV). The eight partitions hold 176 SRAMs,
counted at about 4.8 mW each in the sign-off drop analysis as at P = 6. The
design plan expects the drop near that of the P = 6 build, because the power
density and the load on each bump site stay about the same. The measured drop is
1.79% on VDD and 1.78% on VSS (12.5 mV each) and the workload power
1,020.1 mW, both estimates, from the sign-off ir and power checks of the run
record "Release 2.0 candidate build".

Scan at P = 8
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[4q+k]``, ``scan_out[4q+k]``, q = 0 to 7, k = 0 to 3
     - chain k of partition q
     - clk
     - 1,257, output inverted
   * - ``scan_in[32]`` to ``scan_in[34]``, ``scan_out[32]`` to ``scan_out[34]``
     - top chains 0 to 2
     - clk
     - 906, 907 and 907
   * - ``scan_in[35]``, ``scan_out[35]``
     - top chain 3
     - hclk
     - 173

The shift rules of section "Scan" apply unchanged. The scan flush of all 36
chains passes: ``make check-scan-plan-fdeq_top_p8`` flushed all 36 chains,
43,117 of 43,117 scan flops on a chain, in the planned order and clocks
(38 passed, 0 failed).

Open at P = 8
~~~~~~~~~~~~~

- ``fdeq_top_p8`` is not signed off. In the slew measure build (commit
  3d49ac1) its sign-off run ends in SIGNOFF OPEN with 28 checks passed and
  only drc open, on its tool row. No pin is over its slew limit; the worst
  is ``_19725_/A1`` at 296.7 ps at SS and 308.1 ps at FF, against 320 ps.
- DRC at the top shows the same tool row as ``fdeq_top``: 18,173 M4.W.3 markers, and
  ``make check-sram-rails-fdeq_top_p8`` puts every one of them on the M4
  supply rails of the 22 SRAMs in each of the 8 partitions. It has its own
  pending row.
- No release run (``signoff run --release``) has been made on either top.
- As at P = 6, every figure that involves an SRAM rests on its typical-only
  views, and the drop counts each SRAM at about 4.8 mW.
