#!/usr/bin/env python3
import argparse
import cmath
import os
import random
import sys

import arith
import tracker
from tracker import Cycle, Tracker

# The released top has P = 6, and its cases stand in tests/cases/NAME. The
# cases of P = 8 stand in tests/cases/p8/NAME.
PARTITIONS = 6
LANES = PARTITIONS // 2
SIZES = (6, 8)
BLOCK = tracker.BLOCK_CYCLES
PAIRS = tracker.PAIRS

KIND_END = 0
KIND_TAP_WRITE = 1
KIND_CFG_WRITE = 2
KIND_CFG_READ = 3
KIND_TAP_READ_TRAFFIC = 4
KIND_ROT_READ = 5
KIND_TAP_READ = 1
KIND_TAP_READ_CROSSING = 6
KIND_TAP_WRITE_CROSSING = 7
KIND_ROT_READ_CROSSING = 8
KIND_CFG_WRITE_CROSSING = 9


def use_partitions(count):
    global PARTITIONS, LANES
    if count not in SIZES:
        raise ValueError(f"P = {count} has no case set")
    PARTITIONS = count
    LANES = count // 2


def case_folder(root, count):
    return root if count == 6 else os.path.join(root, f"p{count}")


# STIMULUS

def random_bin(rng):
    return tuple((rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(2))


def large_bin(rng):
    def part():
        return rng.choice((-1, 1)) * rng.randint(80, 128)
    return tuple((min(part(), 127), min(part(), 127)) for _ in range(2))


def small_bin(rng):
    return tuple((rng.randint(-16, 15), rng.randint(-16, 15)) for _ in range(2))


def random_error(rng):
    return tuple((rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(2))


def small_error(rng):
    return tuple((rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(2))


ZERO_ERROR = ((0, 0), (0, 0))


def random_block(rng, maker=random_bin):
    return [[maker(rng) for _ in range(PARTITIONS)] for _ in range(BLOCK)]


def random_errors(rng, quiet=()):
    """errors[pair][partition]; quiet lists (partition, pair) held at zero"""
    errors = [[random_error(rng) for _ in range(PARTITIONS)] for _ in range(PAIRS)]
    for partition, pair in quiet:
        errors[pair][partition] = ZERO_ERROR
    return errors


def block_cycles(bins, errors=None, length=BLOCK, first=True, err_first_pairs=(0,), missing=()):
    cycles = []
    for c in range(length):
        pair = c // 2
        inputs = Cycle(bin_valid=1, bin_first=int(first and c == 0), bins=bins[c])
        if errors is not None and pair not in missing:
            inputs.err_valid = 1
            inputs.err_first = int(first and c % 2 == 0 and pair in err_first_pairs)
            inputs.errors = [errors[pair][2 * m + c % 2] for m in range(LANES)]
        cycles.append(inputs)
    return cycles


def idle_cycles(count, rng=None):
    """Idle cycles, with random data on the buses when rng is given."""
    cycles = []
    for _ in range(count):
        inputs = Cycle()
        if rng is not None:
            inputs.bins = [random_bin(rng) for _ in range(PARTITIONS)]
            inputs.errors = [random_error(rng) for _ in range(LANES)]
        cycles.append(inputs)
    return cycles


def steered_errors(model, rng, target, gain, noise, quiet=()):
    """Errors for the block whose history the next block overwrites.

    Each error is gain (S - T) Zpre with S and T scaled to 1.0, plus noise, so
    the estimator pulls the matrix state towards the target T.
    """
    history = model.history[model.blocks_since_reset % 2]
    state = [complex(*s) / arith.ONE_STATE for s in model.read_state()]
    target = [complex(value) for value in target]
    pull = [s - t for s, t in zip(state, target)]
    errors = []
    for pair in range(PAIRS):
        row = []
        for partition in range(PARTITIONS):
            zx, zy = (complex(*z) / 16 for z in history[partition][pair][2])
            values = (pull[0] * zx + pull[1] * zy, pull[2] * zx + pull[3] * zy)
            error = []
            for value in values:
                value = gain * value + complex(rng.gauss(0, noise), rng.gauss(0, noise))
                error.append((arith.sat(round(value.real), 4), arith.sat(round(value.imag), 4)))
            row.append(tuple(error))
        errors.append(row)
    for partition, pair in quiet:
        errors[pair][partition] = ZERO_ERROR
    return errors


def with_pair_gaps(cycles, inside, rng, held=False):
    """cycles with inside[p] idle cycles between the two bins of pair p"""
    result = []
    for c, inputs in enumerate(cycles):
        result.append(inputs)
        if c % 2 == 0 and c // 2 in inside:
            gap = idle_cycles(inside[c // 2], rng)
            for idle in gap:
                idle.err_valid = int(held)
            result += gap
    return result


def steered_traffic(rng, setup, targets, maker=random_bin, gain=0.1, noise=1.0, gaps=None, quiet=(),
                    missing=None, writes=()):
    """Blocks whose errors steer the matrix through targets[n], one per error block.

    gaps[n] idle cycles follow block n, and missing maps a block to the pairs
    whose error bins it leaves out. writes holds host writes as in ops.hex,
    which the steering model applies at their cycles.
    """
    gaps = gaps or [0] * (len(targets) + 2)
    missing = missing or {}
    model = loaded_model(setup)
    pending = sorted(writes)
    stimulus = []
    for n in range(len(targets) + 2):
        errors = None
        if n >= 2:
            errors = steered_errors(model, rng, targets[n - 2], gain, noise, quiet)
        cycles = block_cycles(random_block(rng, maker), errors, missing=missing.get(n, ()))
        cycles += idle_cycles(gaps[n])
        for inputs in cycles:
            while pending and pending[0][0] == model.cycle:
                host_write(model, *pending.pop(0)[1:])
            model.step(inputs)
        stimulus += cycles
    assert not pending
    return stimulus


# CASE FILES

def quad_word(quad):
    return arith.pack_quad(quad)


def stim_line(inputs):
    ctrl = (inputs.bin_valid | inputs.bin_first << 1 | inputs.err_valid << 2
            | inputs.err_first << 3 | inputs.rst_n << 4)
    bins = 0
    for q, bin_value in enumerate(inputs.bins or []):
        bins |= arith.pack_bin(bin_value) << (32 * q)
    errors = 0
    for m, error in enumerate(inputs.errors or []):
        errors |= arith.pack_error(error) << (16 * m)
    return f"{errors:0{2 * PARTITIONS}x}{bins:0{8 * PARTITIONS}x}{ctrl:02x}"


def expect_line(line):
    data = 0
    for m, folded in enumerate(line.lanes):
        data |= arith.pack_folded(folded) << (40 * m)
    return (f"{line.src_cycle:08x}{line.te_cycle:08x}{line.flags:02x}{line.pair:02x}"
            f"{line.out_cycle:08x}{data:0{5 * PARTITIONS}x}")


def host_line(kind, partition=0, local_bin=0, data=0):
    return f"{kind:02x}{partition:02x}{local_bin:02x}{data:032x}"


def write_case(root, name, stimulus, lines, setup, final, ops):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)

    def write(file_name, rows):
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("".join(row + "\n" for row in rows))

    write("stim.hex", [stim_line(inputs) for inputs in stimulus])
    write("expect.hex", [expect_line(line) for line in lines] or ["0" * (28 + 5 * PARTITIONS)])
    write("setup.hex", [host_line(*record) for record in setup] + [host_line(KIND_END)])
    write("final.hex", [host_line(*record) for record in final] + [host_line(KIND_END)])
    write("ops.hex", [f"{op[0]:08x}" + host_line(*op[1:]) for op in ops]
          + ["0" * 8 + host_line(KIND_END)])
    write("meta.hex", [f"{count:08x}" for count in
                       (len(stimulus), len(lines), len(setup), len(final), len(ops))])


# MODEL RUN

def host_write(model, kind, partition, local_bin, data):
    if kind == KIND_TAP_WRITE:
        model.write_tap(partition, local_bin, arith.unpack_quad(data))
    elif kind == KIND_CFG_WRITE:
        model.write_config(data)


def loaded_model(setup, rerun=False):
    model = Tracker(PARTITIONS, rerun)
    for record in setup:
        host_write(model, *record)
    return model


def simulate(stimulus, setup=(), ops=(), rerun=False):
    model = loaded_model(setup, rerun)
    model_ops = [(cycle, kind, partition, local_bin,
                  arith.unpack_quad(data) if kind == KIND_TAP_WRITE else data)
                 for cycle, kind, partition, local_bin, data in ops]
    lines, reads = tracker.run(model, stimulus, model_ops)
    return model, lines, reads


def final_checks(model, bins):
    records = [(KIND_TAP_READ, q, b, quad_word(model.read_tap(q, b))) for q, b in bins]
    records.append((KIND_ROT_READ, 0, 0, quad_word(model.read_state())))
    records.append((KIND_CFG_READ, 0, 0, model.read_config()))
    return records


def halfway_parts(event, shift):
    """I and Q parts of the summed gradient that are negative and exactly halfway at shift"""
    parts = [sum(gradient[i][k] for gradient in event.gradients) for i in range(4) for k in range(2)]
    half = 1 << (shift - 1)
    return sum(part < 0 and -part % (2 * half) == half for part in parts)


def step_products(bins, errors):
    """parts[4i + 2j + k] lists part k of E_w,i conj(v_j) over an error block at the identity matrix"""
    identity = arith.matrix_of(arith.IDENTITY_STATE)
    parts = [[] for _ in range(8)]
    for pair in range(PAIRS):
        for partition in range(PARTITIONS):
            error_w = arith.back_rotate(identity, errors[pair][partition])
            for offset in range(2):
                bin_value = bins[2 * pair + offset][partition]
                for i in range(2):
                    for j in range(2):
                        product = arith.cmulc(error_w[i], bin_value[j])
                        parts[4 * i + 2 * j].append(product[0])
                        parts[4 * i + 2 * j + 1].append(product[1])
    return parts


def partitions_telling(lines, index, matrix):
    """Partitions whose folded bin of the pair at lines[index] (even line, odd
    line next) differs from the one that matrix gives"""
    told = set()
    for line in lines[index:index + 2]:
        for lane, (zpre, folded) in enumerate(zip(line.zpre, line.lanes)):
            if arith.rotate(matrix, zpre) != folded:
                told.add(2 * lane + int(line.odd))
    return told


def spread_bins(rng, count):
    """count (partition, local bin) pairs over every partition and both banks"""
    chosen = []
    for index in range(count):
        partition = index % PARTITIONS
        local_bin = rng.randrange(0, BLOCK, 2) + (index // PARTITIONS) % 2
        chosen.append((partition, local_bin))
    return chosen


def random_taps(rng, spread=0x3000):
    return tuple((rng.randint(-spread, spread), rng.randint(-spread, spread)) for _ in range(4))


# CASES

def case_workload():
    rng = random.Random(0x5EED0001)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=9, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]
    angle = [0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.5, 0.4, 0.3, 0.2]
    targets = [(cmath.cos(a), -cmath.sin(a), cmath.sin(a), cmath.cos(a)) for a in angle]
    stimulus = steered_traffic(rng, setup, targets, gain=0.2, noise=2.0)
    model, lines, _ = simulate(stimulus, setup)
    final = final_checks(model, spread_bins(rng, 16))
    return stimulus, lines, setup, final, []


def case_gaps():
    rng = random.Random(0x5EED0002)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=7, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]
    targets = [(0.9, 0.3j, 0.3j, 0.9)] * 6
    gaps = [1, 2, 3, 5, 0, 1, 3, 0]
    stimulus = idle_cycles(3) + steered_traffic(rng, setup, targets, gain=0.2, noise=2.0, gaps=gaps)
    model, lines, _ = simulate(stimulus, setup)
    final = final_checks(model, spread_bins(rng, 16))
    return stimulus, lines, setup, final, []


def case_tap_idle():
    rng = random.Random(0x5EED0003)
    chosen = [(0, 0), (0, 255), (1, 1), (3, 128), (3, 129), (4, 254), (5, 77), (4, 100), (5, 255)]
    if PARTITIONS == 8:
        chosen += [(6, 2), (6, 131), (7, 64), (7, 255)]
    setup = [(KIND_TAP_WRITE, q, b, quad_word(random_taps(rng, 0x7FFF))) for q, b in chosen]
    setup.append((KIND_TAP_WRITE, 2, 10, quad_word(((-0x8000, 0x7FFF), (0x7FFF, -0x8000),
                                                      (-1, 1), (0x1234, -0x5678)))))
    setup.append((KIND_CFG_WRITE, 0, 0, arith.make_config(1, 0, 5, 11)))
    stimulus = idle_cycles(16)
    model, lines, _ = simulate(stimulus, setup)
    final = final_checks(model, chosen + [(2, 10), (2, 11), (5, 0)])
    return stimulus, lines, setup, final, []


def quiet_pairs(bins):
    return [(q, b // 2) for q, b in bins]


def case_tap_traffic():
    rng = random.Random(0x5EED0004)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=7, rot_shift=0)
    read_bins = [(1, 40), (3, 255), (0, 96), (0, 161), (4, 201)]
    if PARTITIONS == 8:
        read_bins += [(6, 57), (7, 130)]
    write_bins = [(4, 201), (0, 2)]
    setup = [(KIND_CFG_WRITE, 0, 0, config)]
    setup += [(KIND_TAP_WRITE, q, b, quad_word(random_taps(rng))) for q, b in read_bins]
    written = [quad_word(random_taps(rng)) for _ in write_bins]

    # From block 2 on every pair is updated, so the update writes and their
    # queue take every cycle of both banks. The reads in blocks 4 and 6 can
    # then only complete on their bin's own equalizer read.
    ops = [(320, KIND_TAP_READ_TRAFFIC, *read_bins[0], 0),
           (720, KIND_TAP_WRITE, *write_bins[0], written[0]),
           (1120, KIND_TAP_READ_TRAFFIC, *read_bins[1], 0),
           (1240, KIND_TAP_READ_TRAFFIC, *read_bins[2], 0),
           (1520, KIND_TAP_WRITE, *write_bins[1], written[1]),
           (1640, KIND_TAP_READ_TRAFFIC, *read_bins[3], 0),
           (1860, KIND_TAP_READ_TRAFFIC, *read_bins[4], 0)]

    # The bench runs the operations one after another, so the reads of the
    # partitions that only P = 8 has come last, where they delay no write.
    if PARTITIONS == 8:
        ops += [(2000, KIND_TAP_READ_TRAFFIC, *read_bins[5], 0),
                (2100, KIND_TAP_READ_TRAFFIC, *read_bins[6], 0)]

    # A write to bin 4 of partition 0 late in the last block waits for a free
    # bank cycle, which comes only after the stream. The update writes of
    # pairs 125 to 127 then go straight to the banks on alternate cycles, and
    # a host write that took one of those cycles would drop the update of
    # bin 250 or 252, which the final reads show.
    drain_bins = []
    if PARTITIONS == 8:
        drain_write = (0, 4)
        ops.append((2240, KIND_TAP_WRITE, *drain_write, quad_word(random_taps(rng))))
        drain_bins = [drain_write, (0, 250), (0, 251), (0, 252), (0, 253), (0, 254), (0, 255)]

    targets = [(0.8, -0.4, 0.4, 0.8)] * 7
    quiet = quiet_pairs(read_bins + write_bins)
    stimulus = steered_traffic(rng, setup, targets, gain=0.2, noise=2.0, quiet=quiet)
    model, lines, reads = simulate(stimulus, setup, ops)

    # reads return the word at the op cycle, which must hold to the end
    read_ops = [index for index, op in enumerate(ops) if op[1] == KIND_TAP_READ_TRAFFIC]
    for index, word in zip(read_ops, reads):
        cycle, kind, q, b, _ = ops[index]
        assert word == model.read_tap(q, b)
        ops[index] = (cycle, kind, q, b, quad_word(word))
    final = final_checks(model, read_bins + write_bins + spread_bins(rng, 8) + drain_bins)
    return stimulus, lines, setup, final, ops


def case_core_reset():
    rng = random.Random(0x5EED0005)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=7, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]
    targets = [(0.7, 0.5, -0.5, 0.7)] * 2
    stimulus = steered_traffic(rng, setup, targets, gain=0.2, noise=2.0)

    # Reset in block 4 just after its 100th output line, which delivers 102
    # lines, then block 5 without its flag and flagged blocks from block 6,
    # at least FLAG_MARGIN cycles after rst_n rises. Then twelve resets at
    # every phase of the folded-bin stream (phase_resets).
    start = len(stimulus)
    local_fall = 112
    fall = start + local_fall
    low = 16
    reset_block = block_cycles(random_block(rng), random_errors(rng))
    for inputs in reset_block[local_fall:local_fall + low]:
        inputs.rst_n = 0
    stimulus += reset_block
    stimulus += block_cycles(random_block(rng), random_errors(rng), first=False)
    assert len(stimulus) >= fall + low + tracker.FLAG_MARGIN
    for _ in range(4):
        stimulus += block_cycles(random_block(rng), random_errors(rng))
    falls = phase_resets(random.Random(0x5EED000C), stimulus)
    model, lines, _ = simulate(stimulus, setup)
    check_phase_resets(lines, falls)
    delivered = fall + tracker.RESET_DELIVERED
    cut = [line for line in lines if line.src_cycle >= start and line.out_cycle <= delivered]
    assert len(cut) == 102 and cut[-1].out_cycle == delivered
    after = [line for line in lines if line.out_cycle > delivered]
    assert after[0].flags == 2 and after[0].pair == 0
    final = final_checks(model, spread_bins(rng, 8))
    return stimulus, lines, setup, final, []


def phase_resets(rng, stimulus):
    """Appends core resets at every phase of the folded-bin stream: the last
    folded bin delivered before each reset is the last of a block, the
    first, the second, a later even or odd one, the second to last, or none,
    in a gap between blocks. The bench lets rst_n fall at a different point
    of its clk cycle in each reset. Returns (fall, delivered, last, gap) for
    each reset."""
    low = 6
    # output index j of a block whose first bin is in cycle s is due in
    # cycle s + first_out + j
    first_out = tracker.BIN_LATENCY_EVEN + 1
    # (last output index delivered, idle cycles between the first two blocks)
    phases = [(-1, 0), (0, 0), (1, 0), (2, 0), (3, 0), (128, 0), (129, 0), (254, 0), (255, 0),
              (257, 7), (258, 7), (-2, 7)]
    stimulus += idle_cycles(8)
    falls = []
    for last, gap in phases:
        first = len(stimulus)
        stimulus += block_cycles(random_block(rng), random_errors(rng))
        stimulus += idle_cycles(gap, rng)
        second = len(stimulus)
        stimulus += block_cycles(random_block(rng), random_errors(rng))
        stimulus += block_cycles(random_block(rng), random_errors(rng))
        if last >= BLOCK:
            # in the gap after the first block's last output
            delivered = first + first_out + last
        else:
            delivered = second + first_out + last
        fall = delivered - tracker.RESET_DELIVERED
        assert first + BLOCK < fall < len(stimulus) - low
        for inputs in stimulus[fall:fall + low]:
            inputs.rst_n = 0
        # the rest of the cut block and idle cycles up to the flag margin
        del stimulus[fall + low:]
        stimulus += idle_cycles(tracker.FLAG_MARGIN, rng)
        falls.append((fall, delivered, last, gap))
    stimulus += block_cycles(random_block(rng), random_errors(rng))
    stimulus += idle_cycles(32)
    return falls


def check_phase_resets(lines, falls):
    for fall, delivered, last, gap in falls:
        before = [line for line in lines if line.out_cycle <= delivered]
        assert not [line for line in lines if delivered < line.out_cycle <= fall + tracker.FLAG_MARGIN]
        index = 2 * before[-1].pair + before[-1].odd
        if gap == 0:
            assert before[-1].out_cycle == delivered and index == last % BLOCK
        else:
            assert before[-1].out_cycle < delivered and index == BLOCK - 1


def case_fabric_reset():
    rng = random.Random(0x5EED0006)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=7, rot_shift=0)
    loaded = [(2, 77), (2, 76), (5, 140), (5, 141), (0, 7), (3, 44)]
    setup = [(KIND_CFG_WRITE, 0, 0, config)]
    setup += [(KIND_TAP_WRITE, q, b, quad_word(random_taps(rng))) for q, b in loaded]
    read_bin, write_bin = loaded[0], loaded[2]
    ops = [(400, KIND_TAP_READ_TRAFFIC, *read_bin, 0),
           (1000, KIND_TAP_WRITE, *write_bin, quad_word(random_taps(rng)))]
    targets = [(0.9, 0.2 - 0.2j, -0.2 - 0.2j, 0.9)] * 6
    stimulus = steered_traffic(rng, setup, targets, gain=0.2, noise=2.0, quiet=quiet_pairs(loaded))
    model, lines, reads = simulate(stimulus, setup, ops)
    assert reads[0] == model.read_tap(*read_bin)
    ops[0] = (*ops[0][:4], quad_word(reads[0]))

    # the written bin is left out because a fabric reset may drop the write
    checked = [entry for entry in loaded if entry != write_bin]
    final = final_checks(model, checked + spread_bins(rng, 8))
    return stimulus, lines, setup, final, ops


def case_rotation():
    rng = random.Random(0x5EED0007)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=10, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]

    # full-scale taps on one pair, held by a zero error, saturate Zpre
    corner = (1, 10)
    setup += [(KIND_TAP_WRITE, corner[0], 2 * corner[1] + offset, quad_word([(-0x8000, -0x8000)] * 4))
              for offset in range(2)]

    # taps next to the limits, so that updates saturate them
    edge = []
    for index in range(8):
        q, b = index % PARTITIONS, rng.randrange(BLOCK)
        sign = 1 if index % 2 else -1
        taps = tuple((sign * rng.randint(0x7F00, 0x7FFF), -sign * rng.randint(0x7F00, 0x7FFF))
                     for _ in range(4))
        setup.append((KIND_TAP_WRITE, q, b, quad_word(taps)))
        edge.append((q, b))

    swap = (0, 1, 1, 0)
    minus = (-1, 0, 0, -1)
    beyond = (-4.0, 0, 0, -4.0)
    targets = [swap] * 3 + [minus] * 2 + [beyond] * 8

    # Every I and Q part of R then sweeps its whole range and back, so that
    # it takes every Booth digit at every position.
    sweep_start = len(targets) + 2
    corners = (2 + 2j, -2 + 2j, 2 - 2j, -2 - 2j)
    targets += [corners] * 12 + [tuple(-value for value in corners)] * 12

    # Blocks 41 and 44 start 7 and 8 cycles after the error blocks that end
    # with blocks 40 and 43. Blocks 39 and 42 leave out an error bin, so
    # that no other matrix is due at either boundary.
    boundary = len(targets) + 2
    targets += [swap] * 6
    gaps = [0] * (len(targets) + 2)
    gaps[boundary + 1] = 6
    gaps[boundary + 4] = 7
    missing = {boundary: (100,), boundary + 3: (100,)}

    # rot_shift 1 from block 39 on makes every odd negative sum in the last
    # four matrix updates a halfway case for rnds. Only rot_shift changes, and
    # the update of block 38 is done by then, so the write has one outcome.
    rot_shift = 1
    shift_config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=10, rot_shift=rot_shift)
    shift_cycle = boundary * BLOCK + 32
    ops = [(shift_cycle, KIND_CFG_WRITE, 0, 0, shift_config)]

    stimulus = steered_traffic(rng, setup, targets, maker=large_bin, gain=1.0, noise=1.0,
                               quiet=[corner], gaps=gaps, missing=missing, writes=ops)
    corner_bin = ((-128, -128), (-128, -128))
    for inputs in stimulus:
        if inputs.bin_valid:
            inputs.bins[corner[0]] = corner_bin

    # edge taps keep their saturated words from the sweep on
    starts = [cycle for cycle, inputs in enumerate(stimulus) if inputs.bin_first]
    for q, b in edge:
        for start in starts[sweep_start:]:
            inputs = stimulus[start + 2 * (b // 2) + q % 2]
            inputs.errors = list(inputs.errors)
            inputs.errors[q // 2] = ZERO_ERROR
    assert starts[boundary] + 32 == shift_cycle
    model, lines, _ = simulate(stimulus, setup, ops)

    # t_b = t_e + 7 keeps the old matrix, t_e + 8 takes the new one. In
    # both blocks pair 0 tells the two matrices apart in every partition, so
    # a partition that switches a block early or late fails the run.
    for block, gap, uses_new in ((boundary + 2, 6, False), (boundary + 5, 7, True)):
        te_cycle = starts[block] - gap - 1
        event = next(event for event in model.events if event.te_cycle == te_cycle)
        index = next(index for index, line in enumerate(lines)
                     if line.src_cycle == starts[block] + 1 and not line.odd)
        first = lines[index]
        assert first.pair == 0 and lines[index + 1].pair == 0 and lines[index + 1].odd
        other = lines[index - 1].matrix if uses_new else event.matrix
        assert other != first.matrix
        assert partitions_telling(lines, index, other) == set(range(PARTITIONS))
        assert bool(first.flags & 1) == uses_new
        if uses_new:
            assert first.te_cycle == te_cycle
            assert first.src_cycle + 4 - first.te_cycle == 13
    folded = [part for line in lines for lane in line.lanes for value in lane for part in value]
    assert -512 in folded and 511 in folded
    assert any(part in (-0x8000, 0x7FFF) for event in model.events for value in event.state for part in value)
    edge_parts = [part for q, b in edge for value in model.read_tap(q, b) for part in value]
    assert -0x8000 in edge_parts and 0x7FFF in edge_parts

    late_events = [event for event in model.events if event.te_cycle > shift_cycle]
    halfway = [halfway_parts(event, rot_shift) for event in late_events]
    print(f"rotation: {sum(count > 0 for count in halfway)} of {len(late_events)} matrix updates at "
          f"rot_shift {rot_shift} have a negative halfway sum, {sum(halfway)} parts in all")
    assert len(late_events) == 4 and sum(count > 0 for count in halfway) >= 3
    final = final_checks(model, [(corner[0], 2 * corner[1])] + edge + spread_bins(rng, 8))
    return stimulus, lines, setup, final, ops


def case_flags():
    rng = random.Random(0x5EED0008)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=6, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]

    def unflagged(count):
        return block_cycles(random_block(rng), random_errors(rng), length=count, first=False)

    def block(**options):
        return block_cycles(random_block(rng), random_errors(rng), **options)

    stimulus = unflagged(40)                            # bins ahead of the first flag
    stimulus += block()                                 # 0, error without history
    stimulus += idle_cycles(3, rng)
    stimulus += block()                                 # 1, error without history
    stimulus += unflagged(7)                            # bins after a complete block
    stimulus += block()                                 # 2, error of 0 used
    stimulus += block(length=81)                        # 3, error of 1 used until a flag cuts it
    stimulus += block()                                 # 4, error of 2 used
    stimulus += block(length=120)                       # 5, error of 3 has no history, cut on a pair
    stimulus += block(missing=(70,))                    # 6, error of 4 stops at pair 70
    stimulus += idle_cycles(2, rng)
    stimulus += block()                                 # 7, error of 5 has no history
    stimulus += block(err_first_pairs=(0, 30))          # 8, error of 6 stops at a second flag
    stimulus += block()                                 # 9, error of 7 used
    stimulus += block()                                 # 10, error of 8 used
    stimulus += block(length=8)                         # 11, four pairs updated, then cut
    for _ in range(8):
        stimulus += block(length=1)                     # 12 to 19, a burst of flags
    stimulus += block()                                 # 20
    stimulus += block()                                 # 21

    # A gap inside pair 25 leaves the block on an earlier bin until the next
    # flag, which comes 8 cycles later to keep the update spacing.
    stimulus += block(length=51)                        # 22, error of 20 used
    stimulus += idle_cycles(8, rng)
    stimulus += block()                                 # 23, error of 21 used
    stimulus += block()                                 # 24
    stimulus += block()                                 # 25, error of 23 used

    # The even tap bank queues the updates of pairs 126 and 127 of the block
    # before and then pair 0 of the short block. The next full block reads
    # pair 0 from the queue, at its third entry here and its second below.
    stimulus += block(length=2)                         # 26, error of 24 used
    for _ in range(6):
        stimulus += block(length=1)                     # 27 to 32
    stimulus += block()                                 # 33
    stimulus += block()                                 # 34
    stimulus += block()                                 # 35, error of 33 used
    stimulus += block(length=4)                         # 36, error of 34 used on pairs 0 and 1
    for _ in range(6):
        stimulus += block(length=1)                     # 37 to 42
    stimulus += block()                                 # 43

    # Pairs whose error is present in one cycle only: {pair: cycle without
    # err_in_valid}, 0 for the earlier bin's (the even partitions' error) and
    # 1 for the later bin's (the odd partitions'). Each partition ends its use
    # of the error block at its own missing error bin, and the others go on.
    half_blocks = [
        {},                             # 44, error of 42 has no history
        {},                             # 45, error of 43 used
        {40: 1},                        # 46, error of 44: even partitions in full, odd on pairs 0 to 39
        {70: 0},                        # 47, error of 45: even on pairs 0 to 69, odd in full
        {},                             # 48, error of 46 used
        {0: 0},                         # 49, error of 47: even unused, odd in full
        {127: 1},                       # 50, error of 48: even in full, odd on pairs 0 to 126
        {20: 0, 90: 1},                 # 51, error of 49: even on pairs 0 to 19, odd on 0 to 89
        {},                             # 52, error of 50 used
        {},                             # 53, error of 51 used
    ]
    half_start = len(stimulus)
    half_ends = []
    for half in half_blocks:
        cycles = block()
        for pair, cycle in half.items():
            cycles[2 * pair + cycle].err_valid = 0
        stimulus += cycles
        half_ends.append(len(stimulus) - 1)
    model, lines, _ = simulate(stimulus, setup)
    late_events = [event.te_cycle for event in model.events if event.te_cycle >= half_start]
    assert late_events == [half_ends[n] for n in (1, 4, 8, 9)]

    # With both errors of each such pair missing, the expected lines differ,
    # so the case tells the two rules apart.
    both = [Cycle(inputs.rst_n, inputs.bin_valid, inputs.bin_first, inputs.bins) for inputs in stimulus]
    for inputs, copy in zip(stimulus, both):
        copy.err_valid, copy.err_first, copy.errors = inputs.err_valid, inputs.err_first, inputs.errors
    for n, half in enumerate(half_blocks):
        for pair in half:
            slot = half_start + n * BLOCK + 2 * pair
            both[slot].err_valid = both[slot + 1].err_valid = 0
    _, both_lines, _ = simulate(both, setup)
    assert list(map(expect_line, both_lines)) != list(map(expect_line, lines))

    checked = [(q, 2 * pair + offset) for pair in (0, 19, 20, 39, 40, 69, 70, 89, 90, 127)
               for q in (0, 1) for offset in (0, 1)]
    final = final_checks(model, checked + spread_bins(rng, 16))
    return stimulus, lines, setup, final, []


def case_pair_gaps():
    rng = random.Random(0x5EED0009)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=7, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]
    target = (0.9, 0.3j, 0.3j, 0.9)

    # idle cycles inside pairs ({pair: count}) and after each block
    blocks = [
        ({10: 2}, 0),                   # 0
        ({}, 0),                        # 1
        ({0: 1, 64: 5}, 0),             # 2, error of 0 stops at pair 0
        ({127: 3}, 0),                  # 3, error of 1 used on pairs 0 to 126
        ({40: 1}, 0),                   # 4, error of 2 used on pairs 0 to 39
        ({}, 6),                        # 5, error of 3 used in full
        ({0: 1}, 0),                    # 6, error of 4 unused, new matrix
        ({}, 5),                        # 7, error of 5 used in full
        ({0: 1}, 0),                    # 8, error of 6 unused, older matrix
        ({90: 17, 100: 2}, 0),          # 9, error of 7 used on pairs 0 to 60, the odd partitions to 59
        ({}, 0),                        # 10, error of 8 unused
        ({}, 0),                        # 11
    ]

    # Block 4 holds err_in_valid high through its gap. Block 9 repeats
    # err_in_first on the later bin of pair 60, which ends its error block
    # there, and block 10 carries it on the later bin of pair 0 alone, where
    # no error block starts.
    late_flags = {9: 60, 10: 0}
    model = loaded_model(setup)
    stimulus = idle_cycles(3)
    starts = []
    for n, (inside, after) in enumerate(blocks):
        errors = None
        if 2 <= n <= 10:
            errors = steered_errors(model, rng, target, 0.2, 2.0)
        cycles = block_cycles(random_block(rng), errors, err_first_pairs=() if n == 10 else (0,))
        if n in late_flags:
            cycles[2 * late_flags[n] + 1].err_first = 1
        cycles = with_pair_gaps(cycles, inside, rng, held=n == 4) + idle_cycles(after)
        starts.append(len(stimulus))
        stimulus += cycles
        for inputs in stimulus[model.cycle:]:
            model.step(inputs)
    model, lines, _ = simulate(stimulus, setup)

    # Blocks 6 and 8 start 7 and 6 cycles after the error blocks that end
    # with blocks 5 and 7, and pair 0 ends 2 cycles later.
    assert [event.te_cycle for event in model.events] == [starts[6] - 7, starts[8] - 6]
    for block, event, uses_new in ((6, model.events[0], True), (8, model.events[1], False)):
        first = next(line for line in lines if line.src_cycle > starts[block] and not line.odd)
        assert first.pair == 0 and first.src_cycle == starts[block] + 2
        assert first.src_cycle - event.te_cycle == (9 if uses_new else 8)
        assert bool(first.flags & 1) == uses_new
    flagged = [line for line in lines if line.flags & 1]
    assert [line.src_cycle for line in flagged] == [starts[6] + 2, starts[9] + 1]

    checked = [(q, 2 * pair + q % 2) for pair in (0, 39, 40, 60, 61, 89, 126, 127) for q in (0, 1)]
    final = final_checks(model, checked + spread_bins(rng, 6))
    return stimulus, lines, setup, final, []


def case_tap_steps():
    rng = random.Random(0x5EED000A)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=0, tap_shift=8, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]

    # The matrix stays at identity, so every tap product is a multiple of 64
    # and many negative ones are halfway at tap_shift 8. Blocks 2 to 4 adapt
    # at that step. Block 5 has no errors and takes the CFG_WRITE to
    # tap_shift 0, so the write has one outcome. Blocks 6 and 7 then adapt at
    # step 0, with small bins and errors to keep the taps off their limits.
    bins = [random_block(rng) for _ in range(4)] + [random_block(rng, small_bin) for _ in range(4)]
    errors = {n: random_errors(rng) for n in (2, 3, 4)}
    for n in (6, 7):
        errors[n] = [[small_error(rng) for _ in range(PARTITIONS)] for _ in range(PAIRS)]
    stimulus = []
    for n, block in enumerate(bins):
        stimulus += block_cycles(block, errors.get(n))
    ops = [(5 * BLOCK + 32, KIND_CFG_WRITE, 0, 0, arith.make_config(tap_adapt_en=1, tap_shift=0, rot_shift=0))]
    model, lines, _ = simulate(stimulus, setup, ops)

    # every I and Q part of every tap meets a negative halfway product at
    # step 8, and zero and negative products at step 0
    for n in (2, 3, 4):
        parts = step_products(bins[n - 2], errors[n])
        assert all(any(value < 0 and value % 256 == 128 for value in part) for part in parts)
    for n in (6, 7):
        parts = step_products(bins[n - 2], errors[n])
        assert all(0 in part and min(part) < 0 for part in parts)
    final = final_checks(model, spread_bins(rng, 16))
    return stimulus, lines, setup, final, ops


def case_reset_command():
    rng = random.Random(0x5EED000B)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=7, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]
    low = 10
    settle = 260
    load = 80

    # hclk repeats every 5 cycles, so every crossing command starts on a
    # multiple of 5 and sees the same hclk phase
    def aligned(cycle):
        return cycle - cycle % 5

    # (kind, partition, local bin, cycles from the start of the command to the fall)
    sweep = [
        (KIND_TAP_READ_CROSSING, 0, 20, 4),
        (KIND_TAP_WRITE_CROSSING, 1, 61, 6),
        (KIND_TAP_READ_CROSSING, 2, 22, 10),
        (KIND_TAP_WRITE_CROSSING, 3, 63, 10),
        (KIND_TAP_READ_CROSSING, 4, 24, 14),
        (KIND_TAP_WRITE_CROSSING, 5, 65, 16),
        (KIND_CFG_WRITE_CROSSING, 0, 0, 5),
        (KIND_TAP_READ_CROSSING, 1, 90, 120),
    ]
    waiting = (3, 201)
    touched = [(q, b) for kind, q, b, _ in sweep if kind != KIND_CFG_WRITE_CROSSING] + [waiting]
    quiet = quiet_pairs(touched)

    def traffic(blocks):
        cycles = []
        for n in range(blocks):
            errors = random_errors(rng, quiet) if n >= 2 else None
            cycles += block_cycles(random_block(rng), errors)
        return cycles

    def reset_at(stimulus, fall):
        return stimulus[:fall] + [Cycle(rst_n=0) for _ in range(low)]

    # ROT_READ in block 3, after the matrix update of block 2
    ops = []
    fall = aligned(3 * BLOCK + 96) + 5
    ops.append((fall - 5, KIND_ROT_READ_CROSSING, 0, 0, 0))
    stimulus = reset_at(traffic(4), fall)

    # TAP_READ in block 2 after the reset. Updates take every bank cycle,
    # so the read waits in its partition for its own bin read, which
    # falls after the reset.
    start = len(stimulus)
    ops.append((start + settle, KIND_CFG_WRITE, 0, 0, config))
    ops.append((start + settle + load, KIND_TAP_WRITE, *waiting, quad_word(random_taps(rng))))
    stimulus += idle_cycles(settle + 2 * load)
    first = len(stimulus)
    stimulus += traffic(3)
    command = aligned(first + 2 * BLOCK + 16)
    fall = first + 2 * BLOCK + 120
    assert fall < first + 2 * BLOCK + waiting[1]
    ops.append((command, KIND_TAP_READ_CROSSING, *waiting, 0))
    stimulus = reset_at(stimulus, fall)

    # idle sweep of the command's start against the fall
    for kind, q, b, lead in sweep:
        start = len(stimulus)
        command = aligned(start + settle + load)
        data = 0
        if kind == KIND_TAP_READ_CROSSING:
            ops.append((start + settle, KIND_TAP_WRITE, q, b, quad_word(random_taps(rng))))
        elif kind == KIND_TAP_WRITE_CROSSING:
            data = quad_word(random_taps(rng))
        else:
            data = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=5, rot_shift=3)
        ops.append((command, kind, q, b, data))
        stimulus += idle_cycles(command + lead - start)
        stimulus = reset_at(stimulus, len(stimulus))

    # traffic that adapts again after the last reset
    start = len(stimulus)
    ops.append((start + settle, KIND_CFG_WRITE, 0, 0, config))
    stimulus += idle_cycles(settle + load) + traffic(3)

    # either outcome of every crossing command must leave one stream
    model, lines, _ = simulate(stimulus, setup, ops)
    rerun_model, rerun_lines, _ = simulate(stimulus, setup, ops, rerun=True)
    assert [expect_line(line) for line in lines] == [expect_line(line) for line in rerun_lines]
    crossing = [index for index, op in enumerate(ops) if op[1] in tracker.CROSSING_KINDS]
    assert len(model.results) == len(crossing) == len(rerun_model.results)
    reset_words = {KIND_TAP_READ_CROSSING: quad_word(arith.INITIAL_TAPS),
                   KIND_ROT_READ_CROSSING: quad_word(arith.IDENTITY_STATE)}
    for index, before, again in zip(crossing, model.results, rerun_model.results):
        cycle, kind, q, b, data = ops[index]
        if kind in reset_words:
            assert again == reset_words[kind] and before != again
            ops[index] = (cycle, kind, q, b, before)
        else:
            assert before == again == data
    assert len(model.events) == 2 and model.read_state() != arith.IDENTITY_STATE

    checked = touched + spread_bins(rng, 8)
    final = final_checks(model, checked)
    assert final == final_checks(rerun_model, checked)
    return stimulus, lines, setup, final, ops


def rule_stream(stimulus, own):
    """stimulus without the error bins that own marks as outside their own slots"""
    kept = []
    for inputs, in_slot in zip(stimulus, own):
        copy = Cycle(inputs.rst_n, inputs.bin_valid, inputs.bin_first, inputs.bins)
        if in_slot:
            copy.err_valid, copy.err_first, copy.errors = inputs.err_valid, inputs.err_first, inputs.errors
        kept.append(copy)
    return kept


def case_error_timing():
    rng = random.Random(0x5EED000C)
    config = arith.make_config(tap_adapt_en=1, rot_adapt_en=1, tap_shift=7, rot_shift=0)
    setup = [(KIND_CFG_WRITE, 0, 0, config)]

    # (idle cycles after the block, start of the error block against the
    # block's own slots in cycles, or None for no error block)
    blocks = [
        (3, None),                      # 0
        (3, None),                      # 1
        (0, 0),                         # 2, error of 0 on time
        (0, 1),                         # 3, error of 1 one cycle late
        (0, 0),                         # 4, error of 2 on time
        (0, 2),                         # 5, error of 3 two cycles late
        (0, 0),                         # 6, error of 4 on time, cut by the next
        (7, -2),                        # 7, error of 5 two cycles early, in the slots of 6
        (0, -7),                        # 8, error of 6 on a fixed grid across the gap
        (0, 12),                        # 9, error of 7 timed from fold_out_first
        (0, 0),                         # 10, error of 8 on time, idle cycle after pair 50
        (0, 0),                         # 11, error of 9 on time, cut by the next
        (0, -1),                        # 12, error of 10 one cycle early, in the slots of 11
        (0, None),                      # 13
    ]
    between = {10: 50}
    undetected = 12

    # BINS
    # Every idle cycle carries an error bin, with err_in_first in some.
    stimulus = idle_cycles(4, rng)
    slots = []
    for n, (after, _) in enumerate(blocks):
        cycles = block_cycles(random_block(rng))
        if n in between:
            split = 2 * between[n] + 2
            cycles = cycles[:split] + idle_cycles(1, rng) + cycles[split:]
        slots.append([len(stimulus) + c for c, inputs in enumerate(cycles) if inputs.bin_valid])
        stimulus += cycles + idle_cycles(after, rng)
    stray = len(stimulus)
    stimulus += idle_cycles(24)
    own = [False] * len(stimulus)
    for t, inputs in enumerate(stimulus[:stray]):
        if not inputs.bin_valid:
            inputs.err_valid = 1
            inputs.err_first = int(t % 3 == 0)

    # ERROR BLOCKS
    # Each one is written over what an earlier one left in its cycles. The
    # even partitions' error of pair 127 of block 9 is zero, so that block 12
    # tests the odd partitions alone.
    for n, (_, start) in enumerate(blocks):
        if start is None:
            continue
        errors = random_errors(rng)
        if n == undetected - 1:
            errors[PAIRS - 1][0::2] = [ZERO_ERROR] * LANES
        for c, slot in enumerate(slots[n]):
            inputs = stimulus[slot + start]
            inputs.err_valid = 1
            inputs.err_first = int(c == 0)
            inputs.errors = [errors[c // 2][2 * m + c % 2] for m in range(LANES)]
            own[slot + start] = start == 0

    # The rule: an error bin outside its own slot changes nothing. A TAP_READ
    # after block 11 reads a tap that only the early bin of block 12 reaches.
    rule = rule_stream(stimulus, own)
    probe = (1, 2 * PAIRS - 1)
    ops = [(slots[undetected][0] + 16, KIND_TAP_READ_TRAFFIC, *probe, 0)]
    model, lines, reads = simulate(rule, setup, ops)
    ops[0] = (*ops[0][:4], quad_word(reads[0]))
    assert [event.te_cycle for event in model.events] == [slots[n][-1] for n in (2, 4, 10)]
    assert not stimulus[slots[8][0] - 7].bin_valid and stimulus[slots[8][0] - 7].err_first
    assert stimulus[slots[6][-2]].err_first and stimulus[slots[11][-1]].err_first

    # The model on the stimulus as given keeps the rule too: the early error
    # block of block 12 starts with err_in_first in the later-bin cycle of
    # block 11's pair 127, where the odd partitions drop it.
    direct, direct_lines, direct_reads = simulate(stimulus, setup, ops)
    assert list(map(expect_line, direct_lines)) == list(map(expect_line, lines))
    assert direct_reads == reads
    assert [event.te_cycle for event in direct.events] == [event.te_cycle for event in model.events]
    assert all(direct.read_tap(q, b) == model.read_tap(q, b) for q in range(PARTITIONS) for b in range(BLOCK))

    checked = [(q, b) for q in range(PARTITIONS) for b in (100, 101, 102, 103, BLOCK - 2, BLOCK - 1)]
    final = final_checks(model, checked + spread_bins(rng, 6))
    return stimulus, lines, setup, final, ops


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "tap_idle": case_tap_idle,
    "tap_traffic": case_tap_traffic,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "rotation": case_rotation,
    "flags": case_flags,
    "pair_gaps": case_pair_gaps,
    "tap_steps": case_tap_steps,
    "reset_command": case_reset_command,
    "error_timing": case_error_timing,
}


def main():
    parser = argparse.ArgumentParser()
    default_root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=os.path.normpath(default_root))
    parser.add_argument("--partitions", type=int, choices=SIZES, action="append",
                        help="P of the cases to write, given once for each; default every P")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for count in args.partitions or SIZES:
        use_partitions(count)
        for name in args.names:
            stimulus, lines, setup, final, ops = CASES[name]()
            write_case(case_folder(args.out, count), name, stimulus, lines, setup, final, ops)
            print(f"P = {count}, {name}: {len(stimulus)} cycles, {len(lines)} lines, "
                  f"{len(setup)} setup, {len(final)} final, {len(ops)} ops")


if __name__ == "__main__":
    sys.exit(main())
