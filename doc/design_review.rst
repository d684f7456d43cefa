Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each finding DR-1 to DR-11 came with a case
that fails, and the plan was fixed before the RTL was written. No requirement
was relaxed. The runs named are those of the top testbench (``fdeq_tb``, one
``+test`` name each).

DR-12 came later, from the RTL's own stress runs, and changed the write
queues that DR-2 had introduced. It was not put before a separate set of
reviewers. We reviewed it by working the failing case through the queue and
confirmed it with the testbench at two and three entries.

DR-13 to DR-18 came from a second reading of the plan against the
requirements, in which nothing was run. Each case was turned into a test or
an assertion and run on the design as it then stood. Five of them held and
changed the design, and one was already handled. None is open.

DR-19 came from bench runs with idle cycles inside a pair while an error block
was in use, which no committed case had. The frozen RTL followed the
specification and the reference model did not, so the model and the wording
of the specification changed and the RTL did not. It was not put before a
separate set of reviewers.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - The error spectrum is taken after the rotation, but the taps were
       updated with e conj(v) as it arrives. With R = -I, W_xx = 0.5 and an
       input of (1, 0), the step moves W_xx away from its optimum on every
       block. With R a polarization swap, the X row of the taps follows the Y
       error and never converges.
     - Each partition rotates the error back once per pair (E_w = R^H e, 16
       products of 8 x 4 bits) and updates the taps with E_w. The rotation
       gradient still uses e.
     - ``+test=rotation`` (R driven to a swap and to -I), ``+test=workload``,
       both bit-exact against the model
   * - DR-2
     - high
     - After a one-cycle gap between blocks, the update write of the last
       even-bank bin of a block falls in the cycle of the first even-bank read
       of the next block. The odd bank and the history macros meet the same
       clash, and a single-port macro loses one of the two accesses.
     - A one-entry write buffer in front of each tap bank and each history
       macro retires in the macro's next free cycle and forwards its word to a
       read of the same address. Gaps of any length are allowed. The even
       bank and history queues were later deepened (DR-12).
     - ``+test=gaps`` (gaps of 0, 1, 2, 3 and 5 cycles), and the assertion in
       each RAM wrapper that no macro gets two accesses in one cycle, active
       in every run
   * - DR-3
     - high
     - A host tap access waited for its bin's next equalizer read or update
       write. With no bins flowing (bring-up, loss of signal) it never
       completes, and a slave holding HREADYOUT low meanwhile stalls the
       fabric.
     - A host access takes any cycle in which its bank is free. Commands are
       posted and polled in STATUS, so the slave never inserts wait states. A
       host write cancels a pending update of the same bin.
     - ``+test=tap_idle``, ``+test=tap_traffic``, with the bound on AHB wait
       states asserted in the testbench
   * - DR-4
     - high
     - A core reset alone in mid-block restarted the valid count at an
       arbitrary bin. Every later fold then added the wrong two bins, and
       errors of blocks from before the reset were applied against history
       that had not been written.
     - Start-of-block flags bin_in_first and err_in_first. After a reset, bins
       are dropped until the first flag, and an error block is used only when
       its history was written since the reset (one valid bit for each block
       parity).
     - ``+test=core_reset``, ``+test=flags``
   * - DR-5
     - high
     - A fabric reset with a tap read in flight left the core holding the old
       command. The first read after the reset (bin 7) was answered with the
       word of the earlier command's bin, with an OKAY response.
     - The core drops a command whose request falls before the core has
       acknowledged it. The slave leaves reset waiting for a synchronized
       acknowledge of 0 before it raises a request.
     - ``+test=fabric_reset`` (a reset during a TAP_READ and during a
       TAP_WRITE, then an access in the first cycle after each reset)
   * - DR-6
     - medium
     - The configuration was held in both clock domains. After a fabric reset
       alone, the host read adaptation as off while the core kept adapting,
       and the next write of a single field carried zeros into the core.
     - Every register that the core uses lives in the core clock domain, and
       the host reads and writes it through the command channel (CFG_READ,
       CFG_WRITE).
     - ``+test=fabric_reset`` (CONFIG unchanged), ``+test=core_reset``
       (CONFIG back to its default)
   * - DR-7
     - medium
     - The bin latency budget had no cycle for the tap read. The first bin
       after a gap is known only from its valid, so its read cannot be issued
       early, and the partition needs 8 cycles from pin to pin, not 7.
     - The budget counts the read cycle. The bin latency is 12 cycles for even
       partitions and 13 for odd ones, against a bound of 14.
     - ``+test=gaps`` (first pair after each gap), ``+test=workload`` (FIGURE
       bin_latency_cycles, the worst over the run)
   * - DR-8
     - medium
     - The size check passes up to 1.5 times the ``cells`` setting, so a
       column that called ``cells`` a ceiling read as a limit that is not
       enforced.
     - Not taken. ``cells`` stays at twice the estimate because synthesis
       settings alone move the count by half, and the estimates, not the
       setting, steer the partition count. The wording was corrected.
     - First-synthesis count of each level, entered against its estimate in
       the design plan, section "Partition count"
   * - DR-9
     - medium
     - At P = 6 the die centre falls inside the middle partition, so there is
       no centre channel for the clock entry and the AHB slave.
     - The slave and the clock root sit at the spine centre. Their south-edge
       pins sit at the channel nearest the centre. P = 6 is the build's count,
       and of the two channels equally near the centre the pin script takes
       the west one.
     - Top floorplan and placement at P = 6, with the layout check of pin
       sides and of the south window round that channel
   * - DR-10
     - medium
     - With the slave in the channel, about 350 core-side nets had to pass
       through the channel, taking 73% of its usable vertical tracks before
       the slave's own cells and the clock trunk.
     - The slave sits at the spine centre. Only the AHB, scan, clock and reset
       nets (about 170 at P = 8, 154 at P = 6) rise to it, in the channel or
       on M7 over the south row.
     - Global route of the top, with its overflow and congestion map kept in
       ``runs/``
   * - DR-11
     - medium
     - The rebank raises the counted SRAM power at P = 8 (the plan of
       record) from 96 mW to 352 mW. With each rail's bumps 50 um apart, the
       top alone reads about 3.3% of static drop, over the whole 3% budget.
     - Bump sites on a 40 um pitch for each rail, each under a pad of about
       16 um, are the top's power sources, and the M8 and M9 mesh is sized to
       that pitch. The budget is split as 0.5% for the partition and 2.5% for
       the top. At P = 6, the build's count, the counted power is 72 mW
       before the rebank and 264 mW after.
     - ``signoff`` ir at both levels with those sources, and the integration
       notes stating the bump assumption
   * - DR-12
     - high
     - A block cut short right after pairs whose taps were updated, followed
       by block flags on consecutive cycles, puts even-bank reads on
       consecutive cycles while up to three update writes wait. A one-entry
       buffer loses a write.
     - The even tap bank gets a write queue of 3 entries and each history
       macro one of 2. The odd bank keeps 1, because it is never read on two
       consecutive cycles. Each queue asserts that it never overflows.
     - ``+test=flags`` (a block cut after four updated pairs, then eight
       one-bin blocks), which fails on the queue assertion at 2 entries and
       passes at 3
   * - DR-13
     - high
     - The folded output had no block flag. After a core reset in mid-block,
       an IFFT that frames blocks by counting valid cycles takes the start of
       the next block as the rest of the old one, and stays misframed.
     - ``fold_out_first`` is added to the partition and the top. It marks the
       first output cycle of every block, including the first after a reset
       or after a ``bin_in_first`` inside a block.
     - ``+test=core_reset`` (reset about 100 output cycles into a block), with a
       bench receiver that frames blocks on the flag and is not reset with
       the core, and the flag checked on every output cycle of every run
   * - DR-14
     - high
     - With back-to-back blocks a new matrix reached the rotation at pair 2
       or 3 of the next block, so that block was rotated with two matrices.
       Where the switch fell depended on the gap before the block.
     - Each partition holds a new matrix as pending and makes it active at
       the start of a block, for the block's rotation and for the
       back-rotation of the errors in its slots. A block that starts 8 or
       more cycles after the last error bin uses it.
     - ``+test=rotation`` (blocks starting at t_e + 7 and t_e + 8), model
       tests of the boundary and of one matrix per back-to-back block
   * - DR-15
     - medium
     - The error must arrive with input block n+2, cycle for cycle. After a
       gap between blocks, an error source that takes its timing from the
       folded output learns of block n+2 only 12 cycles after it started.
     - Closed. The specification requires the error source to take its
       timing from the frame timing that drives the input, and gives the
       outcome of each way in which a source can break it. The bench run
       below first failed on an error block that starts an odd number of
       cycles early in the slots of an error block in use: its
       ``err_in_first`` fell in the cycle of a later bin, where it was
       ignored, so its first error bin updated the taps of the other
       partition of the lane and completed the gradient of the block in use.
       The RTL now ends the error block in use at an ``err_in_first`` in the
       cycle of a later bin, and drops that cycle's error for partition 2m+1
       (error lanes and stream control), and the model does the same.
       ``pair_gaps`` moved its later-bin flag from block 5 to pair 60 of
       block 9, so that its matrix events stay as they were. A block that
       accepts errors on a fixed slot grid of its own is not built.
     - ``+test=error_timing`` (error bins in idle cycles with and without
       ``err_in_first``, error blocks 1, 2 and 12 cycles late, 2 cycles early
       into the block before, 7 cycles early across a gap of 7, an idle cycle
       between two pairs, then 1 cycle early into an error block in use),
       checked bit-exact against the model with every error bin outside its
       own slot left out, which the model on the stimulus as given matches,
       and a TAP_READ of partition 1, bin 255 after the last case
   * - DR-16
     - medium
     - A plain shift of the step product is biased. The plan already rounded
       with rnd, which leaves no bias for most products, but products of
       exactly +2^(s-1) and -2^(s-1) in turn still moved a tap down by one
       LSB every second block.
     - The tap and matrix steps round half away from zero (rnds), which is
       symmetric about zero.
     - Model tests with 100,000 zero-mean updates of a tap and of the matrix
       state, which fail with rnd, and every bench run bit-exact
   * - DR-17
     - low
     - A DATA write right behind an accepted CMD write, or a fabric reset
       while the core takes a command, could change the words that the core
       is about to use.
     - Already handled. The accepted CMD write counts as busy in its own data
       phase, CMD and DATA are outside the fabric reset, and the core copies
       them when it starts. The specification now says so.
     - Bench host sequences: a DATA write right behind a TAP_WRITE, and a
       fabric reset just after a TAP_WRITE is posted
   * - DR-18
     - high
     - A transfer whose address phase fell in the two cycles after hresetn
       rose was answered OKAY and dropped, because the slave was still in
       its synchronized reset. The requirements forbid accepting a transfer
       while the logic behind the port is in reset.
     - The slave records the address phase of such a transfer outside its
       reset, holds ``ahb_hreadyout`` low until it leaves reset, and then
       decodes the transfer as if it had just arrived.
     - Bench accesses in the first hclk cycle after hresetn rises and after
       rst_n rises
   * - DR-19
     - medium
     - The model left out three stream rules that the RTL follows. With one
       idle cycle inside pair 0 of a block whose error block is in use, the
       RTL stops using the error block and the model went on updating the
       taps, so the bench failed on folded bin 0 of the next block. The
       model also stopped an error block at an ``err_in_first`` on a later
       bin, where the rules ignore it. A block that started at t_e + 7 with
       one idle cycle inside pair 0 took the new matrix in the RTL, as the
       partition timing table says, but not in the model, which switched at
       the first bin as the top-port timing text said.
     - The model uses an error only when the earlier bin of its pair came in
       the cycle before the later bin, reads ``err_in_first`` only with an
       earlier bin, and takes a pending matrix with the later bin of pair 0.
       The top-port timing now states the switch on that bin, t_p >= t_e + 9,
       which is t_b >= t_e + 8 without a gap inside pair 0, so the rotation
       latency of 13 and the boundary of DR-14 stand. No committed case
       changed. DR-15 later made an ``err_in_first`` in a later bin's cycle
       end the error block in use after that pair, in the RTL and the model. The requirements give the two bins of a pair on consecutive
       cycles, so a gap inside a pair is outside the input contract. The
       specification states this as an input rule and keeps the outcome
       above for a stream that breaks it.
     - ``+test=pair_gaps`` (gaps of 1 to 17 cycles inside pairs 0, 40, 64,
       90, 100 and 127 with error blocks in use, ``err_in_first`` on later
       bins, blocks at t_e + 7 and t_e + 6 with a gap inside pair 0), which
       fails with the earlier model, and model tests of each rule

Review of the P = 8 derivative
------------------------------

The derivative ``fdeq_top_p8`` changes the architecture, so its plan was
reviewed against the requirements, the plan with its derivative section and
the interface specification before the build. Each finding DR-20 to DR-23
came with a failing case, and the plan carries every fix. No requirement was relaxed. The runs
named are those of the bench top ``fdeq_tb_p8``, which runs the twelve cases
of ``fdeq_tb`` on ``fdeq_top_p8`` with the cases generated at N = 2,048.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-20
     - high
     - A relay added only where a flight needs it puts one column a cycle
       behind the others. With column 3's bins one cycle late, its errors land
       in the earlier-bin slot and are never used, or its grad_out_valid comes
       a cycle late, so the centre sum, which loads only when every column is
       valid in one cycle, never loads and R never updates. A matrix broadcast
       in cycle w reaches that column a cycle after its bins and rotates a
       block with two matrices. An error relay on column 0 alone makes its
       errors a cycle late, so 512 of the 2,048 bins never adapt.
     - Every partition sees its bins, its errors and the matrix at the same
       local time. No relay is added to one column alone, and every lane
       keeps the register depth of the P = 6 build (design plan, section
       "Spine pipeline at P = 8").
     - The twelve runs of ``fdeq_tb_p8``, bit-exact against the model at
       N = 2,048, among them ``+test=workload`` with adaptation on and
       ``+test=rotation``, which compares pair 0 of each block that takes up
       a new matrix lane by lane and fails unless all eight partitions take
       it up in the same block: ``signoff run`` of ``fdeq_top_p8``, bench
       PASS, 16 of 16 items (commit 51d4f21 on). Latency figures at P = 8:
       block interval 256 cycles, bin latency 13 cycles, rotation latency
       13 cycles, as at P = 6
   * - DR-21
     - high
     - A relay on every lane of a kind costs one cycle in and one out. The bin
       latency becomes 14 cycles for even partitions and 15 for odd ones, over
       the bound of 14 (the plan had said 13 and 14).
     - No stage is added. A 513 um flight takes about 446 ps at the plan's
       70 ps per 100 um, inside one cycle. Where the measured delay says a
       flight does not fit, its column stage moves towards the edge register
       to at most the 365 um met at P = 6, and the rest of the run comes out
       of the partition's input budget. The latencies stay 12, 13 and 13
       cycles.
     - The delay per um of the longest P = 6 flight from its sign-off timing
       at SS, recorded in the design plan before the P = 8 floorplan:
       0.90 ps per um of wire on the longest bins flight (157.2 um, 297.1 ps
       from the clock edge, slack +624.4 ps, ``make top-flights``). At P = 8
       the longest bins flight is 196.6 um, 333.6 ps from the clock edge,
       slack +551.2 ps at SS (``make p8-flights`` on the sign-off
       parasitics), so no column stage moved. The bench latency figures at
       P = 8 (DR-20)
   * - DR-22
     - medium
     - At the centre cut of a 40.5 um spine about 1,280 nets cross, 516 of
       them the tap responses of four partitions ORed at the centre. That is
       87% of the M4 and M6 tracks before local wiring. Growing the spine
       after the build moves the die, the pins and the bump sites.
     - Decided on the P = 8 global route. Either the tap responses are ORed
       column by column towards the centre (894 nets, 61%), which is an RTL
       change of both builds, or the spine is sized for the count (about
       56 um), before the floorplan is fixed. The track count from the RTL
       (1,281 nets) is in the design plan, section "Spine tracks at P = 8".
     - Track count in the design plan. The P = 8 global route has no
       overflow on any layer; its guides take 1,064 nets across the centre
       cut, M4 at 54% and M6 at 39% of their tracks there
       (``scripts/spine_cut.py``). The decision taken on it: the spine stays
       40.5 um and the responses stay ORed at the centre, with no RTL
       change (run record "P = 8 top, spine tracks at global route"). Tap readback of every partition: ``+test=tap_idle``
       (final reads of partitions 0 to 7) and ``+test=tap_traffic``
       (partitions 6 and 7 under traffic), in the bench run of DR-20
   * - DR-23
     - medium
     - The top's flow read P from the default of ``fdeq_top`` (6), and the
       sign-off design description takes no parameter. A ``p8`` variant
       then gets a 438.528 um die with partition 6 placed past its edge, and
       sign-off elaborates six partitions. The drc tool row of ``fdeq_top``
       does not cover a level of another name, and two views named
       ``fdeq_top`` would clash in the hand-off manifest.
     - The one-module wrapper ``fdeq_top_p8`` (``NUM_PARTITIONS`` = 8) is the
       design top of the flow variant ``p8``, of its design description and
       of the bench. The variant sets P = 8 in the flow's configuration.
       ``fdeq_top_p8`` has its own sign-off configuration and views, and a
       pending row of its own for any tool row that fires there.
     - The floorplan check of ``fdeq_top_p8`` (eight partitions, die
       586.512 x 321.3 um, positions, pin sides, channels):
       ``make check-floorplan-fdeq_top_p8`` on the final top: 50 items passed,
       0 failing.
       ``signoff run`` of
       ``fdeq_top_p8`` with its design check at eight partitions (lock,
       design, bench, mutants and coverage in CI):
       lock and design PASS (run record "Release 2.0 candidate build"),
       and flat timing finds the eight partitions planned. The hand-off manifest lists both tops,
       and ``make handoff`` read the three levels' views in a fresh timing
       session: 268 passed, 0 failed
