Design plan
===========

Horsham-FDEQ is the frequency-domain polarization tracker of one digital
subcarrier. It takes the T/2-spaced spectrum of each block from the FFT,
multiplies every bin by its own 2x2 complex tap matrix, adds bins l and l+N/2
into one symbol-spaced bin, rotates that bin by one shared 2x2 complex matrix
and hands it to the IFFT. The error spectrum of each block returns two blocks
later and adapts the taps (block LMS, one update per bin per block) and the
matrix (one update per block). The fold in the frequency domain follows
"Adaptive single-carrier frequency-domain equalization for 100G coherent
optical communications", section 2. The taps also absorb the front end's I/Q
skew and sampling-phase error, as in "Fractionally-spaced Frequency Domain
Equalization for Optical Coherent Receivers with Interleaved Samplers",
sections 2 and 3, so there is no separate deskew.

The block is built from P identical hardened partitions (``fdeq_part``) under
a top (``fdeq_top``), on ASAP7 at 1.0 GHz. Each partition owns 256 bins of
every block, one a cycle, with their taps and history. The top carries the
lanes along a central spine, sums the partial rotation gradients, owns the
matrix and holds the AHB-Lite slave. The released build has P = 6 (section
"Partition count"), so a block is N = 256 P = 1,536 bins and the subcarrier
runs at P/2 = 3 GBd. The derivative ``fdeq_top_p8`` has P = 8 (N = 2,048,
4 GBd) with the same partition, and section "Derivative at P = 8" gives
where it differs. Ports, registers, the bin order and the arithmetic are
specified in the interface specification and are not repeated here.

Data flow
---------

Input lane q feeds partition q. In local cycle c of a block, partition q
receives the earlier bin of pair p = c[7:1] when c is even and the later bin
when c is odd, so each partition sees both bins of a pair on consecutive
cycles and folds them by holding the earlier result for one cycle. Partition q counts c by valid and
uses it directly as the tap address: bank c[0], word c[7:1].

The folded bin of partition q leaves on output lane q/2. Partitions 2m (south
row) and 2m+1 (north row) form column m and share lane m. The top delays the
odd partition by one cycle and ORs the two, which is legal because a partition
output bus is 0 while its valid is 0. The error lanes use the same map. The
top delays the error of partition 2m by one more cycle than that of partition
2m+1, so both partitions see the error of pair p in the cycle in which the
later bin of pair p of the current block is at their pins.

We use these cycle names below:

- t, the cycle in which the later bin of pair p is at the top's bin_in port,
- u = t + 2, the cycle in which it is at the partition pins,
- t_e, the cycle in which the last error bin of a block (pair 127, in the slot
  of its later bin) is at the top's err_in port.

Partition pipeline
------------------

Every partition port is registered next to its pin. The bin path has 8
register stages from pin to pin.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Register at the end
   * - u
     - bin at the pins
     - input register
   * - u+1
     - stream control: position c by valid, pair p, bank c[0], tap read
       address to the bank
     - macro address (inside the macros), row select copy
   * - u+2
     - macro read data, bank and row select, Booth recoding of the bin
       (the fold rounding rides in the correction addend of the earlier bin)
     - tap word, bin digits
   * - u+3
     - equalizer tree, 16 products of 16 x 8 bits in carry-save form. The
       later bin takes the held vectors of its earlier bin as addends.
     - equalizer vectors
   * - u+4
     - final add with the fold, rnd and sat to 16 bits
     - Zpre (later bin only)
   * - u+5
     - R Zpre, 16 products of 16 x 8 bits in carry-save form, with the matrix
       as it is in u+5
     - rotation vectors
   * - u+6
     - rotation add
     - rotation sum
   * - u+7
     - sat to 10 bits, valid
     - output register
   * - u+8
     - folded bin at the pins
     -

Booth recoding sits one stage ahead of each multiplier and the products stay
in carry-save form into the next adder, because the plain products did not
meet 1 GHz at the slow corner.

The error of pair p arrives at the pins in cycle u together with the later bin
of pair p. The history words of pair p (block n) were read in cycle u with the
earlier bin.

- u+1: the error is accepted or dropped and recoded to Booth digits, and the
  history words are registered.
- u+2: back-rotation E_w = R^H e with the block's back-rotation matrix, and
  the gradient terms e conj(Zpre_n(p)). Both are registered.
- u+3: gradient accumulation.
- u+4: after pair 127 of a fully used error block the partial gradient goes
  to the grad_out register, so grad_out_valid is at the pins in u+5, 5 cycles
  after the last error bin.

The tap update runs one bin a cycle (l, then l+N/2). For a tap word read in
stream cycle r (u for the earlier bin, u+1 for the later one):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - r+2
     - Booth recoding of v from history, rounding by tap_shift into the
       addend, old word held
   * - r+3
     - step products E_w,i conj(v_j), 16 products of 14 x 8 bits in
       carry-save form
   * - r+4
     - add and shift by tap_shift
   * - r+5
     - saturating subtract from the old word
   * - r+6
     - write to the bank through its write queue

The old word is the one that this block's equalizer read of the same bin
returned.

Each partition keeps three copies of the matrix, all set to the identity by
the core reset, so that a block is rotated and back-rotated with one matrix:

- the pending copy takes every matrix that arrives on rot_in,
- the back-rotation copy takes the pending copy when the later bin of pair 0
  of a block is in the input register (cycle u+1 for u, the cycle of that
  bin at the pins). A matrix that arrives on rot_in in that same cycle is
  taken straight from the pins,
- the rotation copy takes the back-rotation copy two cycles later (u+3), when
  pair 0 reaches the rotation stage. A pair-0 flag travels down the bin path
  for this and for ``fold_out_first``.

A matrix that arrives on rot_in in cycle w is therefore used from the first
block whose pair 0 has its later bin at the pins in cycle w-1 or later. In
back-to-back traffic that is the second block after the error block.

Top pipeline
------------

All spine stages are plain registers. Data lanes need no reset, and valids
and flags are reset.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Path
     - Stages
     - At the far end
   * - bins
     - west input register (end of t), column stage (end of t+1)
     - partition pins in t+2
   * - folded bins, even
     - column register (end of t+10), east output register (end of t+11)
     - fold_out in t+12
   * - folded bins, odd
     - odd spine register (end of t+10), column register, east output
       register (end of t+12)
     - fold_out in t+13
   * - errors, partition 2m+1
     - east input register, column stage
     - partition pins 2 cycles after the port
   * - errors, partition 2m
     - east input register, column stage, alignment register
     - partition pins 3 cycles after the port
   * - configuration
     - one spine register
     - partition pins
   * - tap requests and responses
     - one spine register each way, responses ORed
     - partition pins, spine centre
   * - core reset
     - reset synchronizer, one spine register a column
     - partition rst_n

err_in_first goes to both partitions of a column delayed by 3, so it marks
the later-bin slot of pair 0 for both. fold_out_valid is the OR of column 0's
even valid (one stage) and odd valid (two stages) through the east register.
fold_out_first is partition 0's flag through the even valid's stages.

The column register of the folded bins holds the even partition's word ORed
with the odd partition's word from the odd spine register. The two words are
zero while not valid and never valid together, so the column register holds
what a separate even spine register and odd stagger register would hold
ORed, in the same cycle, and one wire a bit runs from it to the east output
register. Its data gate, which applies the output enable, goes beside the
east output register with it (section "Output registers at their pins").

The rotation estimator sits at the spine centre. Each column sums its two
partial gradients in a register fed straight from the partition pins, the
centre sums the columns, scales the sum by rot_shift and updates the matrix
state, and a broadcast register drives R to every partition pin. Every
partition has the same register depth, so all of them receive a matrix in
the same cycle and make it active at the same block.

Number formats
--------------

The formats at the ports and the rounding of every quantity are specified in
the interface specification, section "Arithmetic". The widths inside follow
from them and are exact up to the rounding point.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Exact width (bits, each of I and Q)
   * - Z(l), four products of 16 x 8 bits
     - 26
   * - Z(l) + Z(l+N/2), before rounding to Zpre
     - 27
   * - R Zpre, four products of 8 x 16 bits
     - 26
   * - E_w, four products of 8 x 4 bits
     - 14
   * - tap step E_w,i conj(v_j), two products of 14 x 8 bits
     - 23
   * - gradient term e_i conj(Zpre_j), two products of 4 x 16 bits
     - 21
   * - gradient sum over 128 pairs
     - 28
   * - column sum of two partial gradients
     - 17
   * - centre sum of P partial gradients (P = 6 or 8)
     - 19

Memories
--------

Tap banks
~~~~~~~~~

Each partition has two tap banks (``fdeq_tap_ram``) of 128 words x 128 bits:
the even bank holds the earlier bins of the pairs, the odd bank the later
bins, both at word p. Each bank is 2 rows x 5 columns of fakeram7_64x28. The
map, the counts and the macro sizes are given in the rebank note (Tap memory
rebank, sections "New map" and "Counts").

Each bin gets one read and one write per block. The word read for the
equalization of bin l in block n+2 is also the old word for the update with
the error of block n, so taps updated with the error of block n are used from
block n+3 on. Within a block, a bank is read on every second cycle (the cycles
after its own bins arrive) and written on the others. With adaptation on,
every cycle of both banks is taken while bins flow.

History
~~~~~~~

History (``fdeq_history_ram``) is 2 x fakeram_256x64. Macro 0 holds the
earlier bins and macro 1 the later ones, at address {block parity, p}. A word
holds v of its bin in bits 31:0 and one half of Zpre of its pair (X in macro
0, Y in macro 1) in bits 63:32. In cycle u, with the earlier bin of pair p at
the pins a cycle before, both macros read the block-n word of pair p, which
gives the gradient its Zpre and the tap update its v. Once Zpre of the
current pair is known (end of u+4), both macros write the new word to the
same address. Each macro does one read and one write per two cycles, and the
read of an address always comes before its next write. A valid bit for each
block parity records that a block of that parity was received in full since
the core reset.

Write queues
~~~~~~~~~~~~

Each tap bank and each history macro has a write queue
(``fdeq_write_buffer``) in front of its single port. A read always takes the
port. A write goes straight to the macro in a cycle without a read and with
the queue empty, and otherwise waits in the queue. The oldest entry retires
in the next cycle without a read, and a read of a queued address takes the
youngest queued word.

The update write of a bin comes 6 cycles after its read, so while bins flow
it falls on a read cycle of its own bank, waits one cycle in the queue and
retires in the next cycle. Between complete blocks a bank is never read on two
consecutive cycles, whatever the gap, so one entry would be enough there. The
history writes come 5 cycles after the read of the pair and normally go
straight to the macro.

A block cut short by a flag breaks this. If the cut comes right after pairs
whose taps were updated and further block flags follow on consecutive cycles,
every cycle is a block start. Each block start reads the even bank and both
history macros, so the even bank sees reads on consecutive cycles while the
writes of the last three updated pairs wait. The odd bank is never read on two
consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Memory
     - Queue entries
   * - even tap bank
     - 3
   * - odd tap bank
     - 1
   * - each history macro
     - 2

The testbench's flags case sends such a burst (a block cut after four updated
pairs, then eight one-bin blocks). With two entries in the even bank it fails
on the queue assertion, and with three it passes. Every queue asserts that it
never overflows, and every RAM wrapper asserts that no macro gets two
accesses in one cycle.

Host access
~~~~~~~~~~~

A host tap request (bank = bin[0], word = bin[7:1]) takes the first cycle in
which its bank has neither a bin read, an update write nor a queued write
to retire. The queued write must go first, because the next trailing write
of a block may need the queue two cycles later. A read may instead complete
on the bin's own equalizer read, and a write may take the bin's own update
write, which it replaces. A host write
also cancels any update of the same bin whose old word was read before it,
found by comparing the bin against the update pipeline.
With no bins flowing every cycle is free, and with adaptation off one in two.

Tap initialization
~~~~~~~~~~~~~~~~~~

After the core reset each partition writes the initial word (W_xx = W_yy =
0x2000, W_xy = W_yx = 0) to all 128 words of both banks at once, which takes
128 cycles. Bins are dropped and no host access runs meanwhile, and then the
partition waits for bin_in_first.

Latency budgets
---------------

Both figures are counted between the cycles in which the two events are seen
at the top ports.

.. list-table:: Bin path
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Cycles
     - Register at the end of
   * - west input register
     - 1
     - t
   * - column stage
     - 1
     - t+1
   * - partition input register
     - 1
     - t+2
   * - tap read
     - 1
     - t+3
   * - equalizer with fold (select and recoding, products, final add)
     - 3
     - t+6
   * - rotation
     - 2
     - t+8
   * - partition output register
     - 1
     - t+9
   * - column register (even partitions), odd spine register (odd
       partitions)
     - 1
     - t+10
   * - column register (odd partitions)
     - 0 or 1
     - t+11
   * - east output register
     - 1
     - t+11 or t+12
   * - total, bound 14
     - 12 or 13
     -

.. list-table:: Rotation loop
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Cycles
     - Register at the end of
   * - east input register
     - 1
     - t_e
   * - column stage (and alignment for partition 2m, whose last error bin
       came a cycle earlier)
     - 1
     - t_e+1
   * - partition error input register
     - 1
     - t_e+2
   * - error digits and history words
     - 1
     - t_e+3
   * - gradient terms
     - 1
     - t_e+4
   * - accumulate
     - 1
     - t_e+5
   * - partition gradient output register
     - 1
     - t_e+6
   * - column sum
     - 1
     - t_e+7
   * - centre sum
     - 1
     - t_e+8
   * - scale by rot_shift
     - 1
     - t_e+9
   * - matrix state update
     - 1
     - t_e+10
   * - broadcast register
     - 1
     - t_e+11
   * - partition pending matrix register
     - 1
     - t_e+12
   * - new matrix in every partition from t_e+13, bound 16
     - 13
     -

The history words and the error digits were registered ahead of the
products to meet 1 GHz, which added one cycle to the rotation loop.

The margin is 2 cycles for even partitions and 1 for odd ones on the bin
path, and 3 on the rotation loop. Any stage added later must come out of
this margin, so the bin path can take at most one more stage. Note that the
interface specification fixes 12, 13 and 13 exactly, and the model and the
testbench check them cycle for cycle, so spending the margin means changing
the specification, the model and the RTL together.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Drives
   * - clk
     - 1.0 ns
     - 10 ns
     - every partition, the spine, the rotation estimator, CONFIG
   * - hclk
     - 2.5 ns
     - 10 ns
     - the AHB-Lite slave and its staging registers

The two clocks are asynchronous. They meet only in the command channel: req
and ack each cross through an ``fdeq_sync`` (two flops), core_ready crosses to
hclk the same way, and the command fields, DATA words and response are held
stable while req or ack is high. The held buses get a maximum delay of 1.0 ns
and no false path, because they must settle before the far side sees the
synchronized handshake, which takes at least two of its own cycles.

Resets
~~~~~~

rst_n and hresetn are asynchronous active-low inputs. Each passes through an
``fdeq_reset_sync`` (two flops, asynchronous assert, synchronous release),
whose flops are the only ones with an asynchronous reset, because ASAP7 scan
flops have none. Every other register uses a synchronous reset or none, and
only control state is reset.

- The core reset reaches each partition through one spine register a column
  and the partition's own pin register. The synchronizer's output falls at
  any time in the cycle, so the top's own logic takes the reset only through
  ``core_reset.reset_sample``, a register on clk, and the register
  ``core_rst_n`` behind it: no register whose value reaches a port or crosses
  into hclk takes the asynchronous fall through logic, and every one takes
  the reset on the same edge. The output registers' enable
  (``fold_lanes.output_enable``) and the rotation estimator's gradient enable
  are registers of their own, beside the registers that they clear. Folded
  bins due up to two cycles after rst_n falls are delivered, whole. Past the
  synchronizer every reset is synchronous, so clk must run during reset.
- The partitions release about 4 cycles after rst_n rises and then spend 128
  cycles on the tap initialization. core_ready rises when a counter started
  at the release of ``core_rst_n`` reaches a fixed value that covers both,
  146 cycles after rst_n rises, inside the 160 cycles that the specification
  allows.
- The fabric reset resets the slave and its side of the handshake only. The
  ack synchronizer on the slave side resets to 1, so the slave stays busy
  until it sees the core's acknowledge low, and the core keeps CONFIG, taps,
  matrix and traffic.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` (scan_en = 0) and ``shift`` (scan_en = 1, both clocks
at 100 MHz). Scan is full and stitched by the flow on each level's own chains:
4 in each partition and 4 in the top (3 on clk, 1 on hclk), so no chain mixes
clocks. At P = 6 the top has 4P + 4 = 28 scan_in and 28 scan_out ports, and
partition q uses bits [4q+3:4q]. The scan ports stand in the RTL, with
scan_out tied low until stitching.

The flow swaps every flop but the synchronizers' for SDFH after the
floorplan (``flow/scan_swap.tcl``) and stitches the chains after global
placement (``flow/scan_stitch.tcl``). Each chain owns a stripe of equal flop
count across the pin edge, runs away from the pins row band by row band in
the stripe's first half and comes back in the second, so both of its ends
lie near its ports. SDFH has only QN, so every stage inverts the shifted
data. The partition's four chains hold 1,257 flops each, and the top's own
748, 748 and 749 on clk and 173 on hclk. A short SI path between neighbours
is a hold path in the functional repair too, because the flow leaves scan_en
free. At the tree stage each chain is therefore reordered so that the flops
of one clock gate, and then of one leaf net, follow one another with the
chain's ends kept, which cut the partition's scan-link hold buffers from
3,782 to 3,001 in the eighth pass.

- No chain ends on the first flop of a synchronizer.
- The reset synchronizer flops are not scan flops. rst_n and hresetn are held
  high during shift.
- Clock gates are ``fdeq_clock_gate`` (one ICGx1_ASAP7_75t_R), with the test
  enable on scan_en so that every gated register shifts. They gate the
  registers that load only with a valid or a request: the equalizer,
  rotation and tap-update stages, the error and history holds, the gradient
  accumulators, the matrix registers, the write queue slots and the
  estimator's stages.

Partition floorplan
-------------------

The partition is a rectangle with every pin on its north edge, the spine
edge. It routes M1 to M6.

- The even tap bank is a stack of ten macros along the west edge, mirrored so
  that its pins face east, into the datapath. The odd bank is a stack of ten
  along the east edge as drawn, pins facing west.
- Within a stack the macros stand 12 M4 pitches (0.576 um) apart, too little
  for a row. Row 0 and row 1 of a column sit next to each other (column 0
  row 0, column 0 row 1, column 1 row 0, and so on), so a column's shared
  write data and its 2:1 read select stay local. In the first full pass the
  stacks abutted, and the router left 20 M4 spacing violations between a
  pin near one macro's lower edge and the obstruction of the macro below.
- Every macro's origin lies on a multiple of the M4 pitch (0.048 um), which
  puts the kit's signal pins on the M4 tracks. On the first pass's origins
  (1.08 um above the die's edge plus multiples of 6 um) every pin sat half a
  track off.
- The history macros sit below the stacks, macro 0 in the south-west corner
  (mirrored) and macro 1 in the south-east corner (as drawn), pins facing in.
- Every macro sits flush with the edge it lines, so that no short row forms
  between a macro and the edge. The history macros stand 0.024 um above the
  south edge of the core, which puts them on the track grid and leaves no
  room for a row.
- A band along each inner face is left for the read capture registers and
  the hold buffers that the macro inputs need (50 ps of hold in the kit's
  views).
- The equalizer, rotation and gradient logic fill the middle, and the pin
  registers line the north edge.

The outline was first sized for 56% utilization from the estimate, and then
from the first synthesis placed on the previous outline (core 24,170 um2),
which gave 10,532 um2 of cells after placement repair plus macros.

.. list-table::
   :header-rows: 1

   * -
     - Estimate
     - First synthesis
   * - cells after repair (um2)
     - 3,700
     - 7,372
   * - macros (um2)
     - 3,160
     - 3,160
   * - area at 56% (um2)
     - 12,250
     - 18,807
   * - core (um x um)
     - 113 x 108 (12,204 um2, 56.2%)
     - 136.08 x 136.08 (18,518 um2, 56.9%)
   * - die (um x um)
     -
     - 138.24 x 138.24

The core is 1.08 um inside the die. The macro columns are 10 x 6.0 + 42.0 =
102 um high, and with the 0.576 um gaps above the history macro and between
the tap macros 108.4 um, so the square core leaves 27.7 um of rows above the
stacks across their width. The first seven full passes used a die of
139.32 um, and the outline is now the specification's goal on die_area_um2
(section "RTL freeze" below).

The pin script places every signal pin on the north edge, on M5, and leaves
their order to the pin placer.

Top floorplan
-------------

The top has two rows of P/2 partitions with the spine between them, running
west to east. Column m holds partition 2m in the south row, as drawn, and
partition 2m+1 in the north row, mirrored about the x axis, so every pin edge
faces the spine and the two partitions of a column have the same pin order
facing each other. The channels between neighbouring partitions are
9.744 um, the spine is 40.5 um high, and the partitions keep 2.16 um from the
die edge. The flow derives the die from P and the partition's abstract. At
P = 6 there are three columns, and with the 138.24 um partition the die is
2 x 2.16 + 3 x 138.24 + 2 x 9.744 = 438.528 um wide and
2 x 2.16 + 2 x 138.24 + 40.5 = 321.3 um high.

- The west input registers sit at the west end of the spine, the east output
  and error input registers at the east end. The port budgets (400 ps for
  bins and folded bins, 500 ps for errors) leave them no room to move inward.
- Each column's stages sit in the spine at the column's centre.
- The rotation estimator, the AHB-Lite slave, the command engine and both
  reset synchronizers sit at the spine centre.
- Bins in use the west edge at the spine, folded bins out and errors in use
  the east edge at the spine, since no top signal can cross a partition
  horizontally.
- The AHB-Lite, clock, reset and scan pins are on the south edge, in the
  mouth of the channel nearest the die centre, on M3 and M5. At P = 6 the
  die centre (x = 219.264 um) falls on the middle column, so two channels are
  equally near, and the pin script takes the west one, from x = 140.4 to
  150.144 um (design review, DR-9). The pins keep 0.5 um from the partitions'
  corners. The nets rise to the spine in that channel, where rows stand for
  their buffers, and run east along the spine to the slave and the clock
  root at the spine centre. A 40 um window was used up to the seventh full
  pass, and its outer pins reached the channel only through the strips
  below the partitions.

The top routes signals up to M7. Partitions block M1 to M6, and M7 is
vertical, so every horizontal top net runs in the spine.

The nets that rise in the channel are long: in the fifth pass the output
buffer of one AHB-Lite read bit, fed by a buffer in the spine over 154 um of
routed M2 and M3 wire, read 388 ps of slew at SS against 320 ps. From the
sixth pass the top's placement splits every net longer than 120 um with
buffers, which the channels' rows take.

That split works on each net's Steiner tree, which crosses the partitions.
A buffer that lands over a partition is moved by the detailed placement to
the nearest free row, in a channel or at the spine's edge, up to 90 um from
where the repair put it, and nothing measures the net again. In the first
P = 8 sign-off two scan input nets so ran 142.6 and 153.6 um between
buffers, up the centre channel and along the spine's edge on M2 and M3, and
read 390 and 399 ps of slew at SS, although that build split nets at 80 um.
The estimate on the global routes did not single them out (one read 252 ps,
the other under 200 ps, while a net that read 343 ps there passed once
routed). So after the stock repairs at global route, the top measures every
net of up to 8 loads on placed cells along the path that a wire below M7
must take, straight inside the spine or a channel, and gives a net whose
path is its Manhattan length and longer than 120 um a buffer halfway along
it (flow/fdeq_top/grt_slew.tcl, flow/fdeq_top/channel_path.tcl). On the
first P = 8 sign-off database that rule found 23 nets, the two failing ones
among them, and every buffer legalized within 3 um of its place. A net from
one channel to another is routed across a partition on M7 or along a
die-edge strip on M6 and M7, where no buffer can stand; in the second P = 8
build one such scan input net (174 um Manhattan) read 334.6 ps. Such a net
whose Manhattan length is over 120 um, and whose driver keeps at least
300 ps of setup slack on the global routes, is buffered along the path by
the spine as well.

Length alone does not bound a net's slew: the driver's strength, the loads
and the layer that the router takes count too. In the reset register build
a BUFx2 drove 116 um of spine wire to one OR5 input of the centre OR of the
tap responses, under the 120 um rule, and the router took it on M2 and M3
(60.4 ohm and 0.298 fF per um with vias and coupling, the most of any long
top net of that extraction): 392.6 ps at SS. So the same step also times
every net of up to 8 loads with the cells' Liberty at the slow corner, on a
placement estimate whose wire has that worst net's per-um resistance and
capacitance, and splits a net whose worst load slew is then over 300 ps
while its driver's inputs are not. The estimate read 387.0 ps for the
failing net on its own build's global-route database. The split comes after
the stage's own timing repair; where it leaves setup below zero on the
global routes, setup is repaired again by sizing, threshold voltage and pin
swaps only, and the split runs again.

The 2.16 um strips between the partitions and the die edge hold no row, but
they do hold routing tracks. In the seventh pass the global router carried
south-edge scan inputs for partitions 2, 4 and 5 from the mouth of the west
channel to the mouth of the east channel through the strip under
partition 2, 145 um on M2 and M3, where no buffer can stand; four such nets
read 364 to 418 ps of slew at SS. The strips now carry routing obstructions
on M2 to M5 (flow/fdeq_top/grt_strips.tcl), each ending 0.3 um short of the
pins beside its ends, so a net that must cross one goes up to M6 or round
by the channels and the spine.

Output registers at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An output register takes its port's budget, so it stands beside its pin.
Global placement pulls each towards the logic that feeds it: in the first
P = 8 sign-off the register of ``fold_out_data[2]``, on the east edge, stood
near column 0, about 500 um from its pin, and flat timing missed setup there
by 6.31 ps. After global placement the top moves every register whose output
reaches an output port only through buffers and inverters, each with no
other load, beside the pin with its port buffer and inverters, and takes out
the buffers between them (flow/fdeq_top/post_global_place.tcl); its data
input, a full cycle away, is buffered by the placement repair. At P = 8 that
moves 162 registers and removes 295 buffers, at P = 6 122 and 139.

The register's data gate goes with it where that adds no wire: the gate that
drives the data input, through buffers and inverters with no other load,
when it drives nothing else and at most one of its inputs is a net of its
own. Left beside the column stage, the gate of ``fold_out_data[7]`` at P = 8
(the two spine words and the output enable) took the output enable from the
die centre about 200 um west to column 0, and the bit then ran about 450 um
east to its register: setup slack -16.3 ps at SS in the run record "Release
2.0 build attempt". With the folded-bin words merged in one column register
(section "Top pipeline") the gate has one private input, so it moves, and
the output enable reaches it from the centre.

The clock balance after the tree delays an early group of registers by a
buffer in front of its leaf buffer. A tree buffer one level above the leaves
drives registers and leaf buffers alike, and a buffer at its input delayed
the leaf groups below it as well: in the P = 8 build of that run record,
four such buffers left a leaf group 86.5 ps late, and port register skew of
clk read 98.2 ps at SS against 50. Such a group now gets its buffer behind
the tree buffer, at the centroid of its own registers, which move to it
(flow/cts_repair.tcl).

Input registers stay where global placement puts them, 0 to 500 um from
their pins. Moved beside their pins as well, at P = 8, the west bin
registers clocked about 80 ps before the reference register at SS, the hold
repair put up to three 150 ps delay cells in front of each, and setup after
the tree fell from +19.6 to -72.2 ps; that move was dropped.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Fed at
     - Static drop limit
   * - fdeq_part
     - M1 rails on the cell rows, M5 straps on a 2.7 um pitch, M5 straps on
       a 0.96 um pitch over each SRAM (which join the macros' M4 supply
       rails), M6 straps on a 2.16 um pitch, which are the supply pins
     - its M6 pins
     - 0.5% (3.5 mV at 0.7 V)
   * - fdeq_top
     - M1 rails in the spine and channels, M7 straps 0.544 um wide on a
       2.7 um pitch over the whole die that drop onto the partitions' M6
       pins, M8 and M9 mesh of 2 um straps on a 40/7 um pitch
     - bump sites on M9
     - 2.5% (17.5 mV at 0.7 V)

The drops of the two levels add, so the 3% limit is split between them. Nearly
all of the current crosses the top's mesh on its way from the bumps, while
inside a partition it travels only from the nearest M6 strap, because the top's
M7 straps land on the partition's M6 straps all over its area. Each SRAM macro
is counted as 2 mW, an estimate since the macros have no power views. At P = 6
that is 264 mW for 132 macros, against 72 mW for the 36 macros of the
withdrawn shape before the rebank, and a partition's own share is 44 mW. We therefore give 2.5% to the top and 0.5% to
the partition. Logic power comes on top of the SRAM figure, from the activity
of the workload run.

Each rail has bump sites on a 40 um pitch, the VSS grid offset from the VDD
grid by half a pitch in x and y. Each site lands on the M9 straps under a pad of about 16 um, and its points on
those straps are the top's power sources, so the sign-off drop sees the real
feed and not every strap end. M8 and M9 carry only power, so their straps are
at the widest the rules allow (2 um) on a pitch of 40/7 um, and every seventh
strap of a rail lies under a row or column of its bumps.

The sign-off drop analysis counts each SRAM at its Liberty power for the
workload (about 2.8 mW, nearly all of it clock pin energy) plus the 2 mW of
the estimate, so 4.8 mW. The grids are sized for that figure, which is more
than twice the 2 mW that the limit was set with. In the top's analysis, each
partition is one load of about 126 mW, drawn from its M6 pins at the
partition's centre line. That concentrates 180 mA a rail under each partition's centre,
so the top's M7 straps are dense everywhere, not only at the bumps. M7 may
be at most 0.64 um wide, so its metal is laid as 0.544 um straps on a 2.7 um
pitch (the third pass's 1.056 um straps on 5.4 um broke that rule). In the
partition's analysis, each SRAM's current enters at the middle of its M4 rails, so
the macro grids put an M5 strap of each rail within 0.5 um of any point of
a rail. The macro grids' offsets keep the straps 0.24 um clear of the
macros' signal pin edge, which lies on the west in R0 and on the east in MY.

Clock structure
---------------

In the partition the tree starts at the clk pin on the north edge, next to
the pin registers, and the tree builder (``clock_tree_synthesis``) builds it
from BUFx12_ASAP7_75t_L alone. The macros' clock pins are taken off the
clock net before the tree is built. Each macro then gets a buffer of its own
at its pin, fed one level above the nearest ungated leaf buffer of the
register tree, so that each macro and its capture registers see nearly the
same arrival. The clock gates are part of the tree. The partition's
insertion delay is taken from its routed timing views, written one corner
per session, and handed to the top.

At both levels, register and clock gate pins that lie more than 50 um
(Manhattan) from their leaf buffer get a buffer of their own at their
centroid. In the fifth pass four partition registers 66 to 68 um from a leaf
buffer of the gated request clock read 63.05 ps of clock slew at TT once
routed, against 60 ps. In the seventh pass the rule split two leaves of that
clock in the partition and none at the top.

In the top, clk and hclk enter on the south edge at the west channel next to
the centre and rise in that channel to the spine, each through two buffers
that the tree builder's repair of long clock wires puts there. The builder
then builds two trees for clk, with clusters of at most 20 sinks and 30 um
and a buffer every 60 um of tree wire:

- The tree of the six partition clk pins and the top's ten clk clock gates.
  The builder places its root at the spine centre and clocks each partition
  pin ahead of the top's registers by the insertion delay in the partition's
  slow view.
- The tree of the top's 2,249 clk registers, also rooted at the spine
  centre. The builder puts 16 delay buffers in front of it, 11 of them in the
  channel, so that the top's registers are clocked about as late as the
  partitions' registers.

Three steps of our own follow the builder (``flow/cts_repair.tcl``), the
third of which is the scan order along the tree described under "Scan":

- Two buffers are put in front of each of the top's 14 clock gates. Without
  them the builder left the gated registers about 40 ps ahead of the free
  register tree, which holds most port registers, while the port budgets
  count from the mean arrival of all of them.
- A balance step measures each group's mean arrival at the slow corner with
  placement parasitics: the registers behind each clock gate, the registers
  of each ungated leaf buffer, and each partition's registers, taken as its
  clk pin's arrival plus the mean of the earliest and latest clock tree path
  in its slow view (275.6 ps). It sets each gate's delay chain to 0 to 4
  buffers and puts up to 3 buffers in front of each early leaf buffer and up
  to 6 in front of each partition clk pin, until every group lies within half
  a buffer (12 ps) of the mean of the top's registers. In the seventh pass
  the builder had left the partitions' registers 55 to 83 ps ahead of that
  mean. The step put 3 to 6 buffers in front of each partition pin and left
  the partitions -8.1 to +5.0 ps from the mean of 748.4 ps.

hclk has no balance step. Its tree stands round the mouth of the channel,
where placement put the AHB slave's registers in the seventh pass
(x = 124 to 180 um), and clocks 179 registers.

The top's views of a partition read hold at its inputs up to 10.7 ps better
than flat timing does (fourth pass). The top's flow SDC therefore gives each
partition's clk pin a hold uncertainty of 25 ps, 15 ps above the clock's, so
that the top's repair keeps that margin on every path into a partition.
Flat timing counts the port budgets from the mean over every register of the
hierarchy, most of them the partitions', and in the fifth pass these came
16.78 ps after the top's mean at SS once routed. The top's flow SDC
therefore times the core clock's inputs 20 ps later than the sign-off SDC
does. The sign-off SDCs keep the clock's own uncertainty and budgets.

The tree as built measures as follows, with extracted parasitics. An
insertion delay is the mean clock arrival over a level's registers, midway
between early and late, as the sign-off command measures it. The sign-off
figures are those of the eighth full pass. The pin arrivals, the
partitions' means and their spread come from a timing session of the flat
design on the seventh pass's sign-off netlists and parasitics (the top's
second build), and were not measured again.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Run
   * - clk insertion delay, top's registers
     - 654.7 ps
     - 405.1 ps
     -
     - eighth
   * - hclk insertion delay, top's registers
     - 253.7 ps
     - 141.3 ps
     -
     - eighth
   * - partition insertion delay from its clk pin (partition sign-off)
     - 309.4 ps
     - 173.8 ps
     -
     - eighth
   * - port register skew, top, clk
     - 23.6 ps
     - 16.8 ps
     - 50 ps
     - eighth
   * - port register skew, top, hclk
     - 51.3 ps
     - 30.1 ps
     - 125 ps
     - eighth
   * - port register skew, partition
     - 38.3 ps
     - 26.9 ps
     - 50 ps
     - eighth
   * - clk arrival at the six partition clk pins
     - 421.2 to 486.5 ps
     - 270.7 to 326.0 ps
     -
     - seventh
   * - each partition's mean register arrival less the top's mean
     - -31.2 to +34.3 ps
     - -7.1 to +48.3 ps
     -
     - seventh
   * - skew between partitions (spread of their means)
     - 65.5 ps
     - 55.4 ps
     -
     - seventh

In the seventh pass routing spread the partitions well beyond the balance
step's estimate. Partition 0 was the latest at both corners, and partitions
4 and 5 the earliest. The worst flat setup path (+2.08 ps at SS) ran from
partition 0's grad_out into column 0's gradient sum, with 55.36 ps of launch
less capture skew. In the eighth pass flat timing reads setup +7.48 ps at
SS and hold +13.02 ps at FF.

We do not build a hand-balanced trunk with one tap per column. Every
partition port meets a spine register, so no path runs from one partition
to another, and what counts is each partition against the top's registers.
The sign-off asks for port registers within 5% of the period from the mean
arrival, clock slew within 60 ps at TT, and setup and hold across the
hierarchy in both modes at both corners. The builder's trees with the two
steps above meet every one of these in the seventh and eighth passes, and
the builder already roots the partitions' tree at the spine centre. A trunk
would only even out the partitions among themselves, which no check needs at
P = 6. The P = 8 die is a third wider, and its build has a trunk (section
"Derivative at P = 8").

Partition count
---------------

The architects accept 6 or 8 partitions. We take only even values, because
each output lane serves one column of two partitions. The partition RTL does
not depend on P, and the top takes it as ``NUM_PARTITIONS``. After the first
synthesis we chose the P whose total, P partitions plus the top, is nearest
the 222,000 cells of the plan of record.

The first synthesis (Yosys in the project's flow, slow corner libraries)
gives 51,091 standard cells and 22 SRAM macros for the partition, and
11,269 cells of the top's own at P = 6. The first partition pipeline, before
it was reworked for 1 GHz, gave 68,049 cells with its macros.

.. list-table::
   :header-rows: 1

   * -
     - P = 6
     - P = 8
   * - block size N (bins), subcarrier rate
     - 1,536, 3 GBd
     - 2,048, 4 GBd
   * - cells, estimate (26,000 a partition, 14,000 top)
     - 170,000
     - 222,000
   * - cells, first synthesis (P x 51,091 + 11,269)
     - 317,815
     - 419,997
   * - SRAM macros
     - 132
     - 176

The top was synthesized at P = 6 only, so the P = 8 total uses the same top
count, although the top's lanes and column stages grow with P. P = 6 is the
nearest, and the released build has ``NUM_PARTITIONS`` = 6, N = 1,536 bins a
block and 3 GBd.

The partition comes out at about twice the architects' estimate of 26,000
cells. The multipliers and their adders are nearly all of it. A partition
has 16 products of 16 x 8 bits in the equalizer, 16 of 16 x 8 in the
rotation, 16 of 14 x 8 in the tap update, 16 of 16 x 4 in the rotation
gradient and 16 of 8 x 4 in the back-rotation. The top stays under its
estimate of 14,000.

The ``cells`` setting of each level is twice its estimate, because synthesis
settings alone move the count by half, and the size check allows 1.5 times
that setting. The estimates, not the setting, steered the choice. The
partition's count (52,664 in the eighth pass) is just over its setting of
52,000, well inside the check's 1.5 times.

Partition port budgets
----------------------

The partition is signed off on its own, so every one of its ports needs a
budget that stands for the top on the far side of the pin. We derive these
budgets from the top's pipeline.

Every partition port is registered next to its pin. On the top side every
port meets a spine register, either directly or through a little logic (the
column sum of two gradients, the OR of the tap responses). Between the two
registers there is only buffered wire. The longest wire carries the
broadcasts from the spine centre (the matrix, the configuration and the tap
requests) to the pins of the outermost columns, up to about 300 um.

From the kit's slow RVT Liberty, a DFFHQNx2 takes 87 ps from clock to output
into a light load, and a BUFx6f that drives 100 um of wire (18 fF) takes
53 ps. The same 100 um of M5 adds about 16 ps of wire delay, so each buffered
100 um costs about 70 ps.

.. list-table:: Worst input path (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Top side
     - ps
   * - spine register, clock to output
     - 87
   * - 300 um of buffered wire
     - 210
   * - fan-out to every partition
     - 40
   * - 5% late derate
     - 17
   * - clock skew between spine and partition registers
     - 50
   * - total
     - about 400

Inside the partition the same path needs an input buffer, up to 20 um of
wire to the pin register, its setup time and any hold buffers, about 150 ps
at the slow corner. Of the 1,000 ps cycle we take the 30 ps of setup
uncertainty and give 600 ps to the outside, which leaves 370 ps inside. That
is about 200 ps of margin on the top's side and 220 ps on the partition's.
Outputs are split the same way, and minimum budgets are 0.

The scan chains of a partition pass through the top without a register, over
up to about 500 um. That is some 370 ps of buffered wire, which we round up
to 500 ps, so scan_in and scan_out get 4.5 ns at the partition's pins in
shift mode (the top's 4 ns plus 0.5 ns).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - func (min, max)
     - shift (min, max)
   * - rst_n, bin_in_*, err_in_*, rot_in_*, tap_req_*, cfg_*
     - input
     - 0, 600 ps
     - 0, 600 ps
   * - fold_out_*, grad_out_*, tap_rsp_*
     - output
     - 0, 600 ps
     - 0, 600 ps
   * - scan_in, scan_out
     - input, output
     - 0, 600 ps
     - 0, 4.5 ns

All budgets count from the mean clock arrival at the partition's registers.
Every port is driven by BUFx2_ASAP7_75t_R and loaded with 10 fF.

Sizes and margins
-----------------

Partition pins
  The north edge carries 571 signal pins: 138 for tap requests, 129 each for
  tap responses and the gradient, 65 for the matrix, 42 for folded bins, 34
  for bins, 18 for errors, 9 for scan, 5 for configuration, clk and rst_n.
  The stacks end 27.7 um below the north edge, so the whole 138.24 um edge is
  free for pins. On M5 (48 nm pitch) that is 2,880 tracks, and with a pin on
  every second track the 571 pins take 40% of the 1,440 places.

Top pins
  At P = 6 the west edge carries 194 pins (192 bits, valid and first) and
  the east edge 172 (122 out, 50 in). They sit on M4 within the 40.5 um of
  spine, which has 843 tracks and 421 places at every second track, so 46%
  and 41% are used. On the south edge 154 pins (93 AHB-Lite, 4 clock and
  reset, 57 scan) stand in the 8.744 um mouth of the west middle channel, on
  M3 (36 nm pitch) and M5 (48 nm). At every second track that gives 121 and
  91 places, so 73% are used.

Spine tracks
  Just west of the spine centre about 920 nets cross at P = 6: bins for
  columns 1 and 2 (130), folded bins (41), errors (18) and the column
  gradient sum (137) of column 0, the matrix (65), tap requests (139) and
  responses (258, ORed at the centre) for column 0, configuration and reset
  (6), scan (up to 33), and the AHB-Lite, clock and reset nets that rise in
  the west channel (97). The 40.5 um spine has 1,475 tracks on M4 and M6, so
  these take 63% before the spine's own local wiring (estimate).

Macros
  A partition holds 3,160 um2 of macros (20 x 87.78 + 2 x 702.24), 16.8% of
  its core, and 18,960 um2 at P = 6. The macros have 868 input pins a
  partition (36 on each tap macro, 74 on each history macro), each needing
  50 ps of hold in the kit's views. The tap read leaves about 700 ps of the
  cycle after the macro's derated access time (rebank note, section "Access
  and latency").

Spine reach
  At P = 6 the column centres lie at 71.28 + 147.984 m um from the west edge
  (71.82 + 149.04 m um on the 139.32 um partition of the first seven passes).
  The longest hop is one cycle of about 365 um (370 um then): from the west
  input register to column 2's stage, from column 0's spine register to the
  east output register, and from the east error register to column 0's
  stage. The
  rotation loop's hops to and from the spine centre are at most 149 um. The
  plan of record (P = 8) had hops of about 425 um. The flat timing run at
  first placement is to check the 370 um hop. If it fails, the bin path has
  the one spare stage given above.

IR drop
  At P = 6 the counted SRAM power (264 mW) spreads over 0.143 mm2 of die,
  about 1.8 W/mm2 before any logic. For the plan of record (P = 8, 352 mW
  over about 0.123 mm2, 2.9 W/mm2) the top was estimated at about 3.3% of
  drop with each rail's bumps 50 um apart. The drop of a mesh fed at points
  grows roughly with the current density and the square of the pitch, so a
  40 um pitch gives about 2.1% at P = 8 and about 1.4% at P = 6, under the
  top's 2.5%. These are estimates.

RTL freeze
----------

The RTL is frozen from the commit that added ``fold_out_first``, the
partition's matrix copies, the symmetric step rounding and the slave's hold
after a fabric reset. The bench covers 99.5% of its lines and 99.0% of its
branches at the top and all of them in the partition, and CI runs coverage
from here on. Every later RTL change names the report, review finding or
failing test that calls for it.

One change has followed. The bench run ``error_timing`` of review finding
DR-15 showed that an error block starting an odd number of cycles early, in
the slots of an error block in use, updated the other partition's taps in its
lane. The error lanes now drop partition 2m+1's error in a cycle that carries
``err_in_first``, and stream control ends the error block in use in the
cycle after such a later bin (interface specification, section "Stream
rules"). The change adds a register and a few gates to each partition's
stream control and a gate to each odd partition's error valid at the top.

From the frozen RTL the placed partition holds 10,444 um2 of cells and
macros. At 56% that needs a core of 18,650 um2, a square of 136.6 um, and a
die of 138.7 um. On our 1.08 um floorplan grid the nearest sizes are a die
of 138.24 um (56.4%) and the 139.32 um of the first seven full passes (55.5%
placed). The tree, hold and routing repair add about 4% of the core, so the
routed partition stands above 56% at either size. From the eighth full pass
the die is 138.24 um square (19,110 um2), under the specification's outline
goal of 19,245 um2, and the core is 136.08 um square.


Derivative at P = 8
-------------------

The derivative ``fdeq_top_p8`` is the full-rate tracker: eight partitions,
N = 2,048 bins a block, 4 GBd. It is a one-module wrapper that sets
``NUM_PARTITIONS`` = 8 on ``fdeq_top``, and it is the design top of the flow
variant ``p8``, of its sign-off configuration and of the bench top
``fdeq_tb_p8``. The flow takes P = 8 from the variant and never from the
default of ``fdeq_top``, which stays 6 for the released build.

What stays:

- the partition as released: its RTL, scripts, 138.24 um outline and views,
  read by both tops,
- the top's RTL, constraints and locked limits: the same clocks, modes, port
  budgets, IR split, routing layers and bench goals,
- the register depth of every spine lane, so the bin latency is 12 cycles for
  even partitions and 13 for odd ones and the rotation latency is 13, as at
  P = 6.

What depends on P at the ports (widths, lane map, N, tap access targets and
scan chains) is listed in the interface specification, section "What depends
on P". Inside the top, P sets the number of column stages and column sums,
the tap request valids and the width of the response OR. The centre sum keeps
16 + ceil(log2 P) = 19 bits at both P.

Floorplan at P = 8
~~~~~~~~~~~~~~~~~~

Two rows of four partitions stand round the spine, as in section "Top
floorplan", with the same 9.744 um channels, 2.16 um edge strips and 40.5 um
spine. ``flow/fdeq_top/config.mk`` derives the die from P and the
partition's abstract, and ``flow/fdeq_top/macros.tcl`` places partition 2m at
the foot of column m and 2m+1 above the spine, mirrored.

- Die width: 2 x 2.16 + 4 x 138.24 + 3 x 9.744 = 586.512 um.
- Die height: 2 x 2.16 + 2 x 138.24 + 40.5 = 321.3 um, so the die is
  0.188 mm2 against 0.141 mm2 at P = 6.
- Column m starts at x = 2.16 + 147.984 m um: 2.16, 150.144, 298.128 and
  446.112 um. The column pitch of 147.984 um is 3,083 M5 pitches, so every
  column's pins lie on the top's tracks.
- The south row stands at y = 2.16 um (R0), the north row at
  y = 2.16 + 138.24 + 40.5 = 180.9 um (MX), and the spine runs from 140.4 to
  180.9 um.
- Column centres lie at x = 71.28 + 147.984 m um: 71.28, 219.264, 367.248 and
  515.232 um.
- The die centre, x = 293.256 um, is the middle of the channel between
  columns 1 and 2 (288.384 to 298.128 um). That channel carries the south
  pins, the clock entry and the rise to the spine centre, where the rotation
  estimator, the AHB-Lite slave and the command engine sit. The pin script
  takes the channel nearest the centre, which at P = 8 is this one alone.

Top pins at P = 8, counted from the RTL with the method of section "Sizes and
margins":

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Places
     - Used
   * - west, M4 within the 40.5 um spine
     - 258 (bin_in_data[255:0], valid, first)
     - 421 (843 tracks, every second)
     - 61%
   * - east, M4 within the spine
     - 228 (162 out, 66 in)
     - 421
     - 54%
   * - south, M3 and M5 in the 8.744 um mouth (x = 288.884 to 297.628 um)
     - 170 (93 AHB-Lite, 4 clock and reset, 73 scan)
     - 212 (121 on M3, 91 on M5)
     - 80%

The south mouth is 80% used against 73% at P = 6, because the scan ports grow
from 57 to 73. The floorplan check of ``fdeq_top_p8`` checks eight
partitions, the die, their positions and orientations, the pin sides, the
channels and that no top cell or wire below M7 lies inside a partition.

Spine pipeline at P = 8
~~~~~~~~~~~~~~~~~~~~~~~

The spine has the stages of section "Top pipeline" on every lane, with one
column stage a column. The flights get longer because the die does. A flight
is measured from the edge register at the spine's end to a column centre, or
from a column centre to the spine centre.

.. list-table::
   :header-rows: 1

   * - Flight
     - P = 6
     - P = 8
   * - west input register to the farthest column stage (bins)
     - column 2, about 365 um
     - column 3, about 513 um
   * - farthest column spine register to the east output register (folded
       bins)
     - column 0, about 365 um
     - column 0, about 513 um
   * - east error register to the farthest column stage (errors)
     - column 0, about 365 um
     - column 0, about 513 um
   * - column gradient sum to the centre sum
     - 148 um
     - 222 um
   * - broadcast register to the farthest partition pin (matrix, tap
       requests, configuration), and back for tap responses
     - 217 um
     - 291 um

The rotation loop's flights stay within the 300 um that section "Partition
port budgets" assumed on the top's side of a partition input. The three
flights of about 513 um are new. At the plan's figure of about 70 ps per
100 um of buffered wire, such a flight takes 87 + 5.13 x 70 = 446 ps from the
clock edge, inside one cycle. We did not rely on that estimate.
``make top-flights`` reads, from each top's final database with the
parasitics and functional SDC of its sign-off run at SS, the worst path to
every capturing register of a lane and reports the one whose two registers
lie farthest apart (``scripts/flight_delay.tcl``). The placer does not keep
the edge registers at the spine's ends, so the flights it leaves are shorter
than the table's:

.. list-table::
   :header-rows: 1

   * - Lane, longest flight at SS
     - P = 6 (``make top-flights``)
     - P = 8 (``make p8-flights``)
   * - bins, west input register to column stage
     - 157.2 um to column 2, 90.1 ps per 100 um of wire, 297.1 ps from the
       clock edge, slack +624.4 ps
     - 196.6 um to column 3, 127.3 ps per 100 um of wire, 333.6 ps from the
       clock edge, slack +551.2 ps
   * - folded bins, column 0 to east output register
     - 113.2 um, 211.2 ps from the clock edge, slack +710.8 ps
     - 26.2 um, 271.2 ps from the clock edge, slack +653.6 ps
   * - errors, east error register to column 0's stage
     - 125.1 um, 182.2 ps from the clock edge, slack +731.4 ps
     - 48.4 um, 272.4 ps from the clock edge, slack +641.2 ps

The wire delay counts from the launching register's output to the capturing
register's input, hold buffers and any gate on the way included, so on the
short folded-bin and error flights it is not a wire rate. The P = 6 bins
flight gives 0.90 ps per um of buffered wire at SS; at that rate a 513 um
flight would take about 155 + 513 x 0.90 = 617 ps from the clock edge with
the slowest clock-to-output seen, inside the cycle less 30 ps of
uncertainty and about 19 ps of setup. Every P = 8 flight meets its cycle with
over 550 ps to spare, so no column stage moved. Both builds are those of
the run record "Release 2.0 candidate build".

A flight that does not fit one cycle keeps its register depth. Its column
stage moves along the spine towards the edge register, until the flight is at
most the 365 um met at P = 6, and the rest of the run to the partition pins
comes out of the top's share of the partition's 600 ps input budget. For
column 3's bins that puts the stage at about x = 367 um and leaves about
148 um of wire to the column's pins.

No relay is added to one column alone, and no stage is added to every lane
of a kind:

- Every partition must see its bins, its errors and the matrix at the same
  local time. A column one cycle late puts its errors in the earlier-bin
  slot, where they are not used, and delays its gradient, so the centre sum,
  which loads only when every column is valid in one cycle, never loads.
- A matrix that reaches one column a cycle later than its bins rotates a block
  with two matrices there.
- A stage on every lane costs one cycle in and one out, which takes the odd
  partitions to 15 cycles of bin latency, over the bound of 14.

Spine tracks at P = 8
~~~~~~~~~~~~~~~~~~~~~

We count the nets that cross the spine at the die centre, between the west
half (columns 0 and 1) and the east half (columns 2 and 3), from the RTL and
the register places above. Where a bus meets logic at the centre, one half's
share is counted.

.. list-table::
   :header-rows: 1

   * - Nets at the centre cut
     - Source in the RTL
     - Nets
   * - bins for columns 2 and 3, with valid and first
     - ``fdeq_bin_lanes``: 2 x 64 + 2
     - 130
   * - folded bins of columns 0 and 1, with column 0's valid and first
     - ``fdeq_fold_lanes``: 2 x 40 + 2
     - 82
   * - errors for columns 0 and 1, with valid and first
     - ``fdeq_error_lanes``: 2 x 16 + 2
     - 34
   * - gradient sums of columns 0 and 1
     - ``fdeq_rotation_estimator``: 2 x (8 x 17 + 1)
     - 274
   * - matrix broadcast
     - 64 + 1
     - 65
   * - tap requests, shared fields and four partition valids
     - ``fdeq_command_engine``: 1 + 8 + 128 + 4
     - 141
   * - tap responses of partitions 0 to 3, ORed at the centre
     - ``fdeq_command_engine``: 4 x (128 + 1)
     - 516
   * - configuration and core reset
     - 5 + 1
     - 6
   * - scan chains of partitions 0 to 3 and scan_en
     - 4 x 8 + 1
     - 33
   * - total
     -
     - 1,281

The AHB-Lite, clock and reset nets rise in the centre channel to the logic at
the centre and do not run along the spine, so they are not counted. The top's
own scan links and the local wiring of the centre logic come on top.

The 40.5 um spine has 843 M4 tracks (48 nm) and 632 M6 tracks (64 nm), 1,475
in all. The core grid's M6 straps take a VDD and VSS pair every 5.4 um, 8
pairs across the spine in the P = 8 floorplan, each pair 0.672 um wide, about
12 tracks with its spacing. That leaves about 1,380 tracks. The 1,281 nets
need 87% of the gross tracks and 93% of those left, before local wiring. At
P = 6 the same count gave about 920 nets, about 62% of the gross tracks, and
the top routed with no overflow at global route.

There are two ways out, and one of them must be taken before the P = 8
floorplan is fixed:

- OR the tap responses column by column towards the centre. Then 129
  response nets cross each side, the total falls to 1,281 - 516 + 129 = 894
  nets, 61% of the gross tracks, as at P = 6. Synthesis regroups a flat OR
  freely, so the column order must stand in the top's RTL. That is a change of
  both builds, and the P = 6 top is then built and signed off again on it.
- Size the spine for the count. At the P = 6 share of about 62%, 1,281 nets need
  about 2,050 tracks. M4 and M6 give 20.8 + 15.6 = 36.5 tracks per um of
  spine height, so the spine grows to about 56 um and the die to about
  337 um high. That moves every west and east pin, the bump sites and the
  power sources, so it cannot wait for routing.

The P = 8 global route (third P = 8 build, commit 9c41cb9) has no overflow
on any layer after the router's extra iterations, with M4 at 36.9% and M6 at
27.7% of their resources over the die. At the centre cut its guides take
1,064 nets across the spine, 458 of them on M4 (54% of its 843 tracks) and
245 on M6 (39% of its 632), by ``scripts/spine_cut.py``. So the spine stays
40.5 um and the tap responses stay ORed at the centre, in both builds (run
record "P = 8 top, spine tracks at global route").

Clock at P = 8
~~~~~~~~~~~~~~

At P = 6 the partitions' mean register arrivals spread by 65.5 ps at SS
(section "Clock structure"), and flat timing kept +7.48 ps of setup. The
P = 8 die is a third wider, so the variant ``p8`` builds a balanced trunk of
its own before the tree builder runs (``flow/fdeq_top/clock_trunk.tcl``). The
trunk is buffered with BUFx12_ASAP7_75t_L, cut into equal pieces of at most
the tree builder's buffer distance (60 um), with a buffer at the end of each.

- Rise. From the clk pin in the centre channel's mouth up the channel to a
  root at the spine centre (293.256, 160.65 um): at least 160.65 um, 3
  buffers.
- First branch. From the root west and east to the middle of each half
  (x = 145.272 and 441.24 um): 147.984 um each, 3 buffers.
- Second branch. From each half to its two column centres: 73.992 um each,
  2 buffers.
- Taps. At each column centre the last branch buffer drives two tap buffers.
  The register tap is the root of the tree builder's tree for the column's
  registers and clock gates. The partition tap drives the column's two
  partition clk pins directly, so that every partition pin is reached through
  the same buffers and wire.
- Register tap delay. A partition's registers lie its internal latency
  (257.8 ps at SS, from its slow timing view) behind its clk pin, which put
  them 128 to 131 ps behind the top's registers in the first P = 8 build
  (setup -17.8 ps after the tree's repair). A second build put the partitions
  on the register tap, so that the tree builder would balance them by their
  views' insertion delay; it left them 127 to 185 ps late, a different amount
  in each column (setup -6.2 ps). So after the tree,
  ``flow/fdeq_top/trunk_repair.tcl`` puts buffers in front of every column's
  register tap, the same number in each column, until the partitions'
  registers lie within one buffer delay (24 ps) of the top's mean arrival: 7
  buffers in the third build, which left the partitions 1.2 to 4.2 ps ahead
  of the mean with setup +25.5 ps and hold +38.8 ps after the tree.

Every tap is reached through 9 buffers and about 383 um of trunk wire
(160.65 + 147.984 + 73.992), so the trunk has 25 buffers: 3 in the rise, 6 in
the first branch, 8 in the second and 8 taps, and the register taps take the
delay buffers on top. Every clk pin of the top goes to
the column whose centre is nearest, so the west and east edge registers join
columns 0 and 3. The clock gate delay and the balance step of section "Clock
structure" are kept and run after the builder, so each group, each partition
included, is brought within half a buffer of the mean arrival of the top's
registers. hclk has no trunk and keeps the builder's tree.

.. list-table::
   :header-rows: 1

   * - Figure, P = 8, extracted
     - SS
     - FF
     - Limit
   * - clk insertion delay, top's registers
     - 693.8 ps
     - 417.9 ps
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

These come from the run record "Release 2.0 candidate build": the
insertion delays and port register skews from ``fdeq_top_p8``'s sign-off
report (clocks), the partition pins and the skew between partitions from
``make p8-clock`` on that run's parasitics. At P = 6 the same measurement
gives a skew between partitions of 45.9 ps at SS and 34.3 ps at FF.

Power at P = 8
~~~~~~~~~~~~~~

The grid is the top's grid of section "Power grid" (``flow/fdeq_top/pdn.tcl``),
laid over the wider die: M7 straps of 0.544 um on a 2.7 um pitch dropping onto
every partition's M6 pins, and the M8 and M9 mesh of 2 um straps on a 40/7 um
pitch. The bump lattice keeps its 40 um pitch a rail, so the sites of
``signoff/fdeq_top_p8.toml`` (from ``scripts/power_sources.py``) grow with
the die:

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites, P = 6
     - Sites, P = 8
     - Source points, P = 8
   * - VDD
     - 11 x 8
     - 15 x 8 (x = 13.937 to 573.937 um)
     - 360
   * - VSS
     - 11 x 8
     - 14 x 8 (x = 33.937 to 553.937 um)
     - 336

The VSS lattice sits half a pitch from the VDD lattice, so its fifteenth
column would fall at x = 593.937 um, outside the die. The load grows with the
die. Scaling the P = 6 workload power (763.8 mW over 0.141 mm2, eighth pass,
an estimate) by 8/6 gives about 1.02 W over 0.188 mm2, the same 5.4 W/mm2.
Each VDD site then feeds about 8.5 mW, against 8.7 mW at P = 6, so we expect
the top's drop near the 1.79% of the P = 6 build and within its 2.5%
(17.5 mV). The counted SRAMs rise to 176 macros (352 mW at 2 mW each). The
drop is 1.79% on VDD and 1.78% on VSS (12.5 mV each), from the sign-off
ir check of the run record "Release 2.0 candidate build", an estimate.

Scan at P = 8
~~~~~~~~~~~~~

The top has 36 chains: 4 in each of the eight partitions (scan_in and
scan_out bits 4q to 4q+3, 1,257 flops each, as released) and the top's own 4,
chains 32 to 34 on clk and chain 35 on hclk. The constraints find the hclk
chain as the last scan port, so the same SDCs serve both tops. The top's own
chains hold 906, 907, 907 (clk) and 173 (hclk) flops, and the scan flush
covers all 36 chains (``make check-scan-plan-fdeq_top_p8``: 43,117 of 43,117
scan flops on a chain, 38 passed, 0 failed).

Open at P = 8
~~~~~~~~~~~~~

- ``fdeq_top_p8`` is not signed off: its drc tool row stays open, as at
  P = 6. In the slew measure build (commit 3d49ac1) no pin is over its slew
  limit; the worst is ``_19725_/A1``, 296.7 ps at SS and 308.1 ps at FF
  against 320 ps, after the long-net split after global routing (section
  "Top floorplan") added 889 buffers at P = 8 and 609 at P = 6.
- The output registers' synchronous reset, which bound setup at P = 8 in
  the earlier builds, now comes from ``fold_lanes.output_enable``, a
  register of its own beside them (section "Resets").
