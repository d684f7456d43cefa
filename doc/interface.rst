Interface
=========

The tracker equalizes one digital subcarrier in the frequency domain. Every
block of N = 256 P bins passes through a 2x2 complex tap matrix per bin, is
folded from T/2 spacing to symbol spacing, rotated by one shared 2x2 complex
matrix and handed to the IFFT. The error spectrum of each block comes back two
blocks later and adapts the taps (block LMS) and the rotation matrix.

This note states what is seen at the ports and in the registers. It is the
reference for the bench and for the model in ``model/``. P is the number of
partitions, the top's parameter ``NUM_PARTITIONS``. Two builds are specified:
``fdeq_top`` at its default of P = 6, and ``fdeq_top_p8``, which is
``fdeq_top`` with ``NUM_PARTITIONS`` = 8 under a wrapper with the same ports.
Everything here holds at both P, and section "What depends on P" lists the
figures that differ. All numbers are two's complement unless stated.

Top ports
---------

Lane q of a bus is bits ``[W q + W - 1 : W q]`` for a lane width W.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - hclk
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to clk
   * - hresetn
     - in
     - 1
     - async
     - fabric reset, active low, synchronized inside
   * - bin_in_valid
     - in
     - 1
     - clk
     - bins present on every lane
   * - bin_in_first
     - in
     - 1
     - clk
     - first cycle of a block, only with bin_in_valid
   * - bin_in_data
     - in
     - 32 P
     - clk
     - lane q: one bin of partition q
   * - fold_out_valid
     - out
     - 1
     - clk
     - folded bins present on every lane
   * - fold_out_first
     - out
     - 1
     - clk
     - first output cycle of a block, only with fold_out_valid
   * - fold_out_data
     - out
     - 20 P
     - clk
     - lane m (40 bits): one folded bin of partition 2m or 2m+1
   * - err_in_valid
     - in
     - 1
     - clk
     - error bins present on every lane
   * - err_in_first
     - in
     - 1
     - clk
     - first cycle of an error block, only with err_in_valid
   * - err_in_data
     - in
     - 8 P
     - clk
     - lane m (16 bits): one error bin of partition 2m or 2m+1
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 4 P + 4
     -
     - scan chains, 4 for each partition and 4 for the top

What depends on P
-----------------

P sets the block size, the number of lanes and the bus widths, the range of
partitions that a host command can address, and the number of scan chains.
The partition, the bin order within a partition, the formats, the host map
and every latency are the same at both P.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - P = 6, ``fdeq_top``
     - P = 8, ``fdeq_top_p8``
   * - block size N, subcarrier rate
     - 256 P bins, P/2 GBd
     - 1,536, 3 GBd
     - 2,048, 4 GBd
   * - fold distance N/2
     - 128 P
     - 768
     - 1,024
   * - input lanes q, ``bin_in_data``
     - P lanes of 32 bits, lane q to partition q
     - q = 0 to 5, [191:0]
     - q = 0 to 7, [255:0]
   * - output lanes m, ``fold_out_data``
     - P/2 lanes of 40 bits, lane m from partitions 2m and 2m+1
     - m = 0 to 2, [119:0]
     - m = 0 to 3, [159:0]
   * - error lanes m, ``err_in_data``
     - P/2 lanes of 16 bits, lane m to partitions 2m and 2m+1
     - m = 0 to 2, [47:0]
     - m = 0 to 3, [63:0]
   * - tap access targets, CMD partition field
     - 0 to P-1, P to 15 sets STATUS.cmd_error
     - 0 to 5
     - 0 to 7
   * - ID [7:0]
     - P
     - 6
     - 8
   * - scan chains, ``scan_in`` and ``scan_out``
     - 4 P + 4
     - 28, [27:0]
     - 36, [35:0]
   * - chains of partition q
     - 4q to 4q+3, on clk
     - 0 to 23
     - 0 to 31
   * - chains of the top
     - 4P to 4P+2 on clk, 4P+3 on hclk
     - 24 to 26, 27
     - 32 to 34, 35

The latencies of section "Timing at the top ports" (12, 13 and 13 cycles) and
the matrix switch rule (t_p >= t_e + 9) are the same at both P. The top keeps
the same register depth on every lane in both builds.

Fields
------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - bin (32)
     - [7:0], [15:8], [23:16], [31:24]
     - x I, x Q, y I, y Q, 8-bit integers
   * - folded bin (40)
     - [9:0], [19:10], [29:20], [39:30]
     - X I, X Q, Y I, Y Q, 10-bit, 1 fraction bit
   * - error bin (16)
     - [3:0], [7:4], [11:8], [15:12]
     - e_x I, e_x Q, e_y I, e_y Q, 4-bit integers
   * - tap word (128)
     - [31:0], [63:32], [95:64], [127:96]
     - W_xx, W_xy, W_yx, W_yy, each I in [15:0] and Q in [31:16], 14 fraction bits
   * - matrix (64)
     - [15:0], [31:16], [47:32], [63:48]
     - R_xx, R_xy, R_yx, R_yy, each I in [7:0] and Q in [15:8], 6 fraction bits
   * - gradient (128)
     - [31:0], [63:32], [95:64], [127:96]
     - G_xx, G_xy, G_yx, G_yy, each I in [15:0] and Q in [31:16]

Bin mapping
-----------

A block occupies 256 consecutive valid cycles. In local cycle c of a block
(0 to 255) with pair index p = c / 2, lane q carries

- bin P p + q when c is even (the earlier bin of pair p),
- bin P p + q + N/2 when c is odd (the later bin of pair p).

The folded bin k = P p + q is the sum of the equalized bins of pair p. It
leaves on output lane m = q / 2. Lane m carries partition 2m in one cycle and
partition 2m+1 in the next, so in two consecutive valid output cycles the
lanes hold folded bins P p + 2m and then P p + 2m + 1.

``fold_out_first`` is 1 in the output cycle of folded bin 2m of pair 0 of
every block, and 0 in every other cycle. The IFFT frames its blocks on it, so
a block that follows a core reset or a ``bin_in_first`` inside a block is
marked like any other.

The error bin for folded bin k of block n is delivered with input block n+2,
in the slot that carried pair p at the input: the error of partition 2m on
lane m in the cycle of the earlier bin, and that of partition 2m+1 in the
cycle of the later bin. ``err_in_valid`` and ``err_in_first`` therefore
repeat ``bin_in_valid`` and ``bin_in_first`` of block n+2, cycle for cycle.
The error source must take this timing from the same frame timing as the
source of the bins, since the block gives no timing output ahead of its
input. An error source that waits for ``fold_out_first`` of block n+2 is 12
cycles too late. The stream rules give the outcome of an error block that
breaks this timing.

Arithmetic
----------

We write rnd(v, s) = (v + 2^(s-1)) >> s for s > 0 and rnd(v, 0) = v, with an
arithmetic shift, and sat_n(v) for v clamped to [-2^(n-1), 2^(n-1) - 1]. The
step sizes use rnds(v, s), which rounds half away from zero: rnds(v, s) =
rnd(v, s) for v >= 0 and -rnd(-v, s) for v < 0. It is symmetric about zero,
so an error of zero mean leaves a tap or the matrix state where it is. With
rnd in its place, products of +2^(s-1) and -2^(s-1) in turn would move the
word down by one LSB every second update. Every
complex operation is applied to the I and Q parts separately after an exact
complex product. Let v(l) = (x, y) be the input bin l.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Format
   * - Z(l)
     - Z_x = W_xx x + W_xy y, Z_y = W_yx x + W_yy y
     - exact, 14 fraction bits
   * - Zpre(p)
     - sat_16(rnd(Z(l) + Z(l + N/2), 10))
     - 16-bit I/Q, 4 fraction bits
   * - folded bin
     - sat_10(rnd(R Zpre(p), 9))
     - 10-bit I/Q, 1 fraction bit
   * - E_w(p)
     - R^H e(p): E_w,x = conj(R_xx) e_x + conj(R_yx) e_y, E_w,y = conj(R_xy) e_x + conj(R_yy) e_y
     - exact, 14-bit I/Q
   * - tap update
     - W_ij(l) becomes sat_16(W_ij(l) - rnds(E_w,i(p) conj(v_j(l)), tap_shift)), for both bins l of pair p
     - 16-bit I/Q
   * - partial gradient
     - G_ij = sat_16(rnd(sum over the 128 pairs of e_i(p) conj(Zpre_j(p)), 11))
     - 16-bit I/Q
   * - matrix state
     - S_ij becomes sat_16(S_ij - rnds(sum over partitions of G_ij, rot_shift))
     - 16-bit I/Q, 14 fraction bits
   * - matrix
     - R_ij = S_ij >> 8 (the top 8 bits of each part)
     - 8-bit I/Q, 6 fraction bits

Zpre(p) and v(l) in the update and the gradient are those of block n, the
block that the error belongs to. After a core reset every tap word holds
W_xx = W_yy = 0.5 (0x2000) and W_xy = W_yx = 0, the matrix state holds the
identity (S_xx = S_yy = 0x4000), and R is the identity (R_xx = R_yy = 0x40).

Stream rules
------------

The input must be contiguous within a block, so the two bins of every pair
arrive in consecutive cycles, as the FFT delivers bins l and l + N/2. Gaps of
any length are allowed between blocks. The partitions count bins by valid.
Before the first ``bin_in_first`` after the initialization, and after each
complete block, bins without ``bin_in_first`` are dropped. A ``bin_in_first``
inside a block starts a new block at that bin. The bins of the pairs already
complete are folded and output as usual, and an unpaired earlier bin is
dropped.

A stream with idle cycles inside a block breaks the input rule, but its bins
are still counted by valid, and every pair is folded and output as usual. A
gap between two pairs has no other effect. A gap inside a pair stops the use
of the error block in the block's slots from that pair on, as stated below.

Each block alternates a block parity. An error block is used only if the
block two blocks earlier of the same parity was received in full since the
core reset. It is also used only from its first error bin on, when
``err_in_first`` arrives in the slot of pair 0. Then the error of pair p is
used if ``err_in_valid`` is present in its slot without ``err_in_first``. A
missing error bin, or an ``err_in_first`` in any other slot, stops the use of
that error block for its remaining pairs. An error bin outside the slots of a
block in progress is dropped. An error is also used only if the earlier bin of
its pair arrived in the cycle just before the later bin, so a gap inside a
pair stops the use of the error block as a missing error bin does. Such a
block still counts as received in full.

At the top ports the error of partition 2m is present when ``err_in_valid``
is 1 in the cycle of the earlier bin, and that of partition 2m+1 when it is 1
in the cycle of the later bin. ``err_in_first`` counts for both partitions of
a lane in the cycle of the earlier bin of pair 0. In the cycle of a later bin
it starts an error block out of step with the pairs: the error of partition
2m+1 in that cycle is not used, and the use of the error block in progress
stops after that pair for every partition, whether ``err_in_valid`` is 1 or
not.

For each used error bin, the pair's two taps are updated if tap adaptation is
enabled. The partial gradient is produced only when all 128 error bins of the
block were used. The matrix state is updated when every partition produces
its gradient in the same cycle and rotation adaptation is enabled.

An error bin may only update the taps of its own bin, in the slot that the
bin mapping gives it. An error source that breaks this timing loses error
blocks, but the error bins that are not in their own slots must change no tap,
gradient or matrix state:

.. list-table::
   :header-rows: 1

   * - Error timing
     - Outcome
   * - error bin in a cycle without ``bin_in_valid``, with or without
       ``err_in_first``
     - dropped, and nothing of it is kept for a later cycle
   * - error block that starts late, by any number of cycles (12 for a source
       timed from ``fold_out_first``)
     - not used, because the earlier-bin cycle of pair 0 carries no
       ``err_in_first``. Its last error bins fall into the next block's slots
       and are not used either
   * - error block that starts early after a gap between input blocks at least
       as long (a source that keeps a 256-cycle grid across the gap)
     - not used, because its ``err_in_first`` falls in a cycle without a bin
   * - error block that starts an even number of cycles early, in the slots of
       the error block before it
     - not used. Its ``err_in_first`` falls in the earlier-bin cycle of a pair
       other than pair 0, which stops the error block before it at that pair
   * - error block that starts an odd number of cycles early, in the slots of
       an error block in use
     - not used. Its ``err_in_first`` falls in the cycle of a later bin, so
       partition 2m+1 drops that cycle's error and the error block in use
       stops after that pair, without a gradient

Timing at the top ports
-----------------------

Latencies count clock cycles between the cycles in which the two events are
seen at the ports. They are the same at P = 6 and P = 8.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - later bin of pair p of partition 2m at bin_in
     - its folded bin at fold_out
     - 12
   * - later bin of pair p of partition 2m+1 at bin_in
     - its folded bin at fold_out
     - 13
   * - error bin of pair 127 (slot of the later bin) at err_in
     - new matrix in every partition
     - 13

Every block is rotated with one matrix, and the error bins that arrive in its
slots are back-rotated with the same matrix. The partitions hold a new matrix
as pending and make it active with the later bin of pair 0 of the next block.
We write t_e for the cycle in which the last error bin of a block is at the
error port, and t_p for the cycle in which the later bin of pair 0 of a later
block is at the input port. That block and the error bins in its slots use
the new matrix when t_p >= t_e + 9, and the older one otherwise. The pending
matrix is used first by the back-rotation of the error bin of pair 0 of that
block, which takes place 4 cycles after its slot (t_p), so t_p = t_e + 9
means that the matrix was in every partition by cycle t_e + 13. A block cut
before its pair 0 is complete takes no matrix.

We write t_b for the cycle in which the first bin of the block is at the
input port. Without a gap inside pair 0, t_p = t_b + 1, and the block uses the
new matrix when t_b >= t_e + 8. A gap inside pair 0 moves the switch with
t_p, so a block that starts at t_e + 7 with one idle cycle inside pair 0
takes the new matrix.

In back-to-back traffic the error of block n arrives with block n+2, whose
last bin is at t_e, and block n+3 starts at t_e + 1. The new matrix is then
used from block n+4 on. Block n+3 uses it when t_p >= t_e + 9, which takes
at least 7 idle cycles after the last bin of block n+2 when its pair 0 has no
gap. The bench reads the rotation latency from two blocks without a gap inside
pair 0 that start at t_b = t_e + 7 and t_b = t_e + 8, and reports
t_p + 4 - t_e (t_b + 5 - t_e) for the one that uses the new matrix.

Taps updated with the error of block n are used from block n+3 on, provided
block n+3 starts at least 6 cycles after the last bin of block n+2. A block
cut short by a flag can break that spacing, and a bin read before its update
is written then sees the older word. Per bin, a read 7 or more cycles after
that bin's own read in block n+2 sees the update, and an earlier read sees
the older word.

Host interface
--------------

The slave answers every transfer without wait states, except an ERROR
response, which takes the two cycles that AHB-Lite prescribes. Only word
transfers (``ahb_hsize`` = 2) are accepted. ``ahb_hburst`` and ``ahb_hprot``
are ignored, and each beat of a burst is an ordinary transfer.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - CMD
     - R/W
     - [3:0] opcode, [11:8] partition, [23:16] local bin; a write starts the command
   * - 0x004
     - STATUS
     - R
     - [0] busy, [1] core_ready, [2] cmd_error
   * - 0x008
     - ID
     - R
     - [7:0] P
   * - 0x010 to 0x01C
     - DATA0 to DATA3
     - R/W
     - staging words of one tap word, matrix state or configuration

Other bits read 0. Any other address, a write to STATUS or ID, or a transfer of another size is
answered ERROR and has no effect. A write to CMD or to a DATA register while
STATUS.busy is 1 or STATUS.core_ready is 0 is answered ERROR and has no
effect. ERROR is decided from the state in the address phase, and an
accepted CMD write counts as busy from its own data phase, so a DATA write
right behind it is answered ERROR. cmd_error, like busy, changes at the end
of the CMD write's data phase, so a STATUS read right behind it shows the new
value. The core copies the command and the DATA
registers when it starts a command. CMD and DATA are cleared by neither
reset, so a command that the core starts just after a fabric reset, or
executes again after a core reset, still sees the words that the host wrote.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Result
   * - 0x1
     - TAP_READ
     - DATA0 to DATA3 get the tap word of (partition, local bin)
   * - 0x2
     - TAP_WRITE
     - the tap word of (partition, local bin) becomes DATA0 to DATA3
   * - 0x3
     - CFG_READ
     - DATA0 gets CONFIG, DATA1 to DATA3 get 0
   * - 0x4
     - CFG_WRITE
     - CONFIG becomes DATA0
   * - 0x5
     - ROT_READ
     - DATA0 to DATA3 get S_xx, S_xy, S_yx, S_yy, I in [15:0] and Q in [31:16]

TAP_WRITE and CFG_WRITE leave DATA0 to DATA3 unchanged. A CMD write with
another opcode, or with a partition of P or more, sets STATUS.cmd_error and
starts nothing. CMD holds the fields of the last CMD write answered OKAY,
also one that starts nothing. An accepted CMD write clears cmd_error
and sets busy, which falls when the command has completed and its result is
in the DATA registers. Global bin b is held in partition (b mod N/2) mod P at local
bin 2 floor((b mod N/2) / P), plus 1 if b >= N/2. Global bin 1,500, for
example, is local bin 119 of partition 4 at P = 8 (476 = 1,500 - 1,024 and
476 = 8 x 59 + 4), and local bin 245 of partition 0 at P = 6 (732 = 1,500 -
768 and 732 = 6 x 122).

CONFIG lives in the core clock domain. Its default after a core reset is
0x0000_0CC0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Default
   * - [0]
     - tap_adapt_en
     - 0
   * - [1]
     - rot_adapt_en
     - 0
   * - [7:4]
     - tap_shift
     - 12
   * - [11:8]
     - rot_shift
     - 12

Other bits read 0.

A configuration write applies to the pairs processed after it completes.
Which pair of a block in progress sees it first is not specified. A
CFG_WRITE that completes within 13 cycles after t_e may or may not apply to
the matrix update of that error block.

Tap access
----------

A host tap access takes the first cycle in which the addressed bank has
neither a bin read nor an update write, and its write queue is empty. A read may also take the bin's own
equalizer read, and a write may take the bin's own update write, which it
then replaces. With no bins flowing a tap command completes within 40 core
cycles plus 7 hclk cycles for the handshake, and under any traffic within one
block and the gap after it, or within two blocks where a bin_in_first cuts a
block short before the addressed bin.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - rst_n low
     - The datapath and CONFIG return to their defaults and bins are dropped.
       A folded bin due at the port up to the second cycle after the cycle in
       which rst_n falls at the port is delivered. fold_out_valid is 0 from
       the fifth cycle after it, and every folded bin before that is whole.
       After rst_n rises the taps are initialized, which ends at most 160 core
       cycles later. STATUS.core_ready falls with the reset and rises 146
       core cycles after rst_n rises, after the initialization has ended, and
       reaches STATUS through the slave's synchronizer. The first
       bin_in_first after that starts a block. Earlier bins are dropped. A
       core reset leaves STATUS.cmd_error.
   * - hresetn low
     - The slave and its side of the handshake return to idle, and
       STATUS.cmd_error is cleared. The core keeps CONFIG, its taps and
       matrix, and keeps processing.
   * - first two hclk cycles after hresetn rises
     - The slave is still in reset, but records the address phase of a
       transfer. It holds ahb_hreadyout low in that transfer's data phase
       until it leaves reset, and then treats the transfer as if its address
       phase fell in that cycle. A master may therefore start in the first
       cycle after hresetn rises.
   * - after a fabric reset
     - STATUS.busy is 1 until the core's acknowledge is seen low, which takes
       at least two more hclk cycles. CMD and DATA writes are answered ERROR
       meanwhile. STATUS.core_ready reads 0 until the slave has sampled it
       again, no later than busy falls.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host read and an update of the same bin
     - the read returns the word either before or after the update of the
       current block, never a mix
   * - host write and an update of the same bin
     - the host word is written, an update whose old word was read before the
       host write is cancelled, and later updates start from the host word
   * - CMD write while a command is in flight
     - ERROR, the first command goes on
   * - core reset during a command
     - the command either completed before the reset or is executed again
       after the initialization, against the reset state
   * - fabric reset during a command
     - a command that the core has not started is dropped. One that it has
       started completes in the core, and its result is lost. DATA then holds
       either the words written or the result
   * - bin_in_first inside a block
     - a new block starts, see stream rules
   * - error without history, or outside its slot
     - dropped, no tap or matrix changes
   * - gap of any length between blocks
     - no bin, update or history word is lost
   * - CFG_WRITE during a block
     - applied from some pair of that block on
   * - ROT_READ during a matrix update
     - returns the state either before or after the update

Outputs when not valid
----------------------

``fold_out_data`` is 0 while ``fold_out_valid`` is 0, ``ahb_hrdata`` is 0
outside the data phase of a read, and every partition output bus is 0 while
its valid is 0.

Partition ports
---------------

The partition ``fdeq_part`` is hardened once and placed P times. Every port is
registered next to its pin. ``rst_n`` is synchronous here.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1, 1
     - core clock, synchronous reset (active low)
   * - bin_in_valid, bin_in_first, bin_in_data
     - in
     - 1, 1, 32
     - bins of this partition
   * - fold_out_valid, fold_out_first, fold_out_data
     - out
     - 1, 1, 40
     - folded bins, first with pair 0 of a block
   * - err_in_valid, err_in_first, err_in_data
     - in
     - 1, 1, 16
     - error bins, in the cycle of the later bin of their pair
   * - rot_in_valid, rot_in_matrix
     - in
     - 1, 64
     - new matrix
   * - grad_out_valid, grad_out_data
     - out
     - 1, 128
     - partial gradient, once for each fully used error block
   * - tap_req_valid, tap_req_write, tap_req_bin, tap_req_data
     - in
     - 1, 1, 8, 128
     - one host tap access, a single-cycle request
   * - tap_rsp_valid, tap_rsp_data
     - out
     - 1, 128
     - completion, with the tap word for a read (0 for a write)
   * - cfg_adapt_en, cfg_tap_shift
     - in
     - 1, 4
     - tap adaptation enable and step
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - scan

.. list-table::
   :header-rows: 1

   * - From (partition pins)
     - To (partition pins)
     - Cycles
   * - later bin of pair p
     - its folded bin
     - 8
   * - error bin of pair 127
     - grad_out_valid
     - 5
   * - rot_in_valid in cycle w
     - pending, used from the first block whose pair 0 has its later bin at the pins in cycle w - 1 or later, for its pairs and for the error bins in its slots
     -

The top sends at most one tap request to a partition until its response
arrives.
