import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402
import gen_cases  # noqa: E402
import tracker  # noqa: E402
from block_pipeline import BlockPipeline  # noqa: E402
from tracker import Cycle, ModelError, Tracker  # noqa: E402

SWAP_STATE = ((0, 0), (0x4000, 0), (0x4000, 0), (0, 0))
MINUS_STATE = ((-0x4000, 0), (0, 0), (0, 0), (-0x4000, 0))


# ARITHMETIC

def test_round_and_saturate():
    assert arith.rnd(5, 1) == 3
    assert arith.rnd(-5, 1) == -2
    assert arith.rnd(-6, 2) == -1
    assert arith.rnd(-7, 2) == -2
    assert arith.rnd(512, 10) == 1
    assert arith.rnd(-512, 10) == 0
    assert arith.rnd(7, 0) == 7
    assert arith.rnds(2, 2) == 1
    assert arith.rnds(-2, 2) == -1
    assert arith.rnd(-2, 2) == 0
    assert arith.rnds(-5, 1) == -3
    assert arith.rnds(-6, 2) == -2
    assert arith.rnds(-7, 0) == -7
    assert list(arith.rnds(np.array([32, -32, -33, -31, 95]), 6)) == [1, -1, -1, 0, 1]
    assert arith.sat(600, 10) == 511
    assert arith.sat(-600, 10) == -512
    assert arith.sat(8, 4) == 7
    assert arith.sat(-8, 4) == -8
    assert list(arith.sat(np.array([40000, -40000, 5]), 16)) == [32767, -32768, 5]


def test_fold_and_rotate():
    taps = arith.INITIAL_TAPS
    early = arith.equalize(taps, ((100, -50), (3, 4)))
    late = arith.equalize(taps, ((20, 10), (-7, 0)))
    assert early[0] == (819200, -409600)
    zpre = arith.fold(early, late)
    assert zpre == ((960, -320), (-32, 32))
    identity = arith.matrix_of(arith.IDENTITY_STATE)
    assert arith.rotate(identity, zpre) == ((120, -40), (-4, 4))
    swap = arith.matrix_of(SWAP_STATE)
    assert arith.rotate(swap, zpre) == ((-4, 4), (120, -40))


def test_fold_saturation():
    taps = ((-0x8000, -0x8000),) * 4
    corner = ((-128, -128), (-128, -128))
    z = arith.equalize(taps, corner)
    assert z[0] == (0, 16777216)
    zpre = arith.fold(z, z)
    assert zpre == ((0, 32767), (0, 32767))
    identity = arith.matrix_of(arith.IDENTITY_STATE)
    assert arith.rotate(identity, zpre) == ((0, 511), (0, 511))
    minus = arith.matrix_of(MINUS_STATE)
    assert arith.rotate(minus, zpre) == ((0, -512), (0, -512))


def test_matrix_from_state():
    state = ((0x4000, -1), (0x7FFF, -0x8000), (255, -256), (-257, 256))
    assert arith.matrix_of(state) == ((64, -1), (127, -128), (0, -1), (-2, 1))


def test_back_rotation():
    matrix = ((10, 20), (0, 0), (0, 0), (0, 0))
    assert arith.back_rotate(matrix, ((3, -2), (0, 0))) == ((-10, -80), (0, 0))
    swap = arith.matrix_of(SWAP_STATE)
    assert arith.back_rotate(swap, ((1, 2), (-3, 4))) == ((-192, 256), (64, 128))
    minus = arith.matrix_of(MINUS_STATE)
    assert arith.back_rotate(minus, ((1, 2), (-3, 4))) == ((-64, -128), (192, -256))


def test_tap_update():
    error_w = ((192, 0), (0, 0))
    bin_value = ((100, -50), (0, 0))
    taps = arith.update_taps(arith.INITIAL_TAPS, error_w, bin_value, 4)
    assert taps[0] == (8192 - 1200, -600)
    assert taps[1:] == arith.INITIAL_TAPS[1:]
    edge = ((32000, -32000), (0, 0), (0, 0), (0, 0))
    taps = arith.update_taps(edge, ((-192, 0), (0, 0)), bin_value, 0)
    assert taps[0] == (32767, -22400)


def test_step_rounding_is_symmetric():
    taps = arith.update_taps(arith.INITIAL_TAPS, ((32, -32), (-32, 32)), ((1, 0), (0, 0)), 6)
    assert taps == ((8191, 1), (0, 0), (1, -1), (8192, 0))
    state = arith.update_state(arith.IDENTITY_STATE, [(4, -4), (-4, 4), (0, 0), (12, -12)], 3)
    assert state == ((16383, 1), (1, -1), (0, 0), (16382, 2))


def test_tap_step_at_shift_0_and_8():
    error_w = ((64, 0), (0, 0))
    for value, expected in ((-2, 8193), (2, 8191), (-3, 8193), (-6, 8194), (6, 8190)):
        assert arith.update_taps(arith.INITIAL_TAPS, error_w, ((value, 0), (0, 0)), 8)[0] == (expected, 0)
    taps = arith.update_taps(arith.INITIAL_TAPS, ((64, 64), (0, 0)), ((-3, 5), (0, 0)), 0)
    assert taps == ((8064, 512), (0, 0), (0, 0), (8192, 0))
    assert arith.update_taps(arith.INITIAL_TAPS, ((64, -64), (0, 0)), ((0, 0), (0, 0)), 0) == arith.INITIAL_TAPS


def test_gradient_and_state():
    terms = arith.gradient_terms(((1, 0), (0, 0)), ((16, 0), (0, 16)))
    assert terms == ((16, 0), (0, -16), (0, 0), (0, 0))
    sums = [(128 * a, 128 * b) for a, b in terms]
    assert arith.finish_gradient(sums) == ((1, 0), (0, -1), (0, 0), (0, 0))
    assert arith.finish_gradient([(1 << 27, -(1 << 27))] * 4)[0] == (32767, -32768)
    total = [(100, -100), (0, 0), (0, 0), (0, 0)]
    state = arith.update_state(arith.IDENTITY_STATE, total, 2)
    assert state[0] == (16359, 25)
    state = arith.update_state(((-32760, 32760),) * 4, [(100, -100)] * 4, 0)
    assert state[0] == (-32768, 32767)


def test_packing():
    assert arith.pack_bin(((1, -1), (2, -2))) == 0xFE02FF01
    assert arith.pack_error(((1, -1), (-8, 7))) == 0x78F1
    assert arith.pack_folded(((1, -1), (-512, 511))) == 1 | 0x3FF << 10 | 0x200 << 20 | 0x1FF << 30
    assert arith.pack_quad(arith.INITIAL_TAPS) == 0x00002000_00000000_00000000_00002000
    assert arith.pack_matrix(arith.matrix_of(arith.IDENTITY_STATE)) == 0x0040_0000_0000_0040
    word = arith.pack_quad(((1, -2), (3, -4), (-32768, 32767), (0, -1)))
    assert arith.unpack_quad(word) == ((1, -2), (3, -4), (-32768, 32767), (0, -1))
    assert arith.config_fields(arith.CONFIG_DEFAULT) == {
        "tap_adapt_en": 0, "rot_adapt_en": 0, "tap_shift": 12, "rot_shift": 12}


# ZERO-MEAN STEPS
# The first word takes products of +2^(s-1) and -2^(s-1) in turn, the
# second a shuffled random sequence in which every value also appears
# negated, in I and Q alike.

UPDATES = 100_000


def zero_mean_products(shift):
    half = 1 << (shift - 1)
    rng = random.Random(12)
    alternating = [(half, -half), (-half, half)] * (UPDATES // 2)
    values = [(rng.randint(-4 * half, 4 * half), rng.randint(-4 * half, 4 * half))
              for _ in range(UPDATES // 2)]
    halves = sum((part % (2 * half) == half) for value in values for part in value)
    values += [(-i, -q) for i, q in values]
    rng.shuffle(values)
    return list(zip(alternating, values)), halves


def tap_walk(products, shift):
    taps = arith.INITIAL_TAPS
    unit = ((1, 0), (0, 0))
    for alternating, shuffled in products:
        taps = arith.update_taps(taps, (alternating, shuffled), unit, shift)
    return taps[0], taps[2]


def state_walk(products, shift):
    state = arith.IDENTITY_STATE
    for alternating, shuffled in products:
        state = arith.update_state(state, (alternating, shuffled, (0, 0), (0, 0)), shift)
    return state[0], state[1]


@pytest.mark.parametrize("walk, shift, start", [
    (tap_walk, 6, (arith.INITIAL_TAPS[0], arith.INITIAL_TAPS[2])),
    (state_walk, 3, (arith.IDENTITY_STATE[0], arith.IDENTITY_STATE[1])),
], ids=["tap", "matrix_state"])
def test_zero_mean_error_leaves_word(monkeypatch, walk, shift, start):
    products, halves = zero_mean_products(shift)
    assert walk(products, shift) == start

    # The same input with rnd for the step drifts down by one LSB for every
    # pair of half-way products, which saturates the alternating word.
    monkeypatch.setattr(arith, "rnds", arith.rnd)
    assert halves > 1000
    alternating, shuffled = walk(products, shift)
    assert alternating == (-0x8000, -0x8000)
    assert shuffled[0] + shuffled[1] == start[1][0] + start[1][1] - halves


# STREAM RULES AT P = 2

P = 2


def bins_of(rng, partitions=P):
    return [tuple((rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(2)) for _ in range(partitions)]


def error_of(rng, partitions=P):
    return [tuple((rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(2)) for _ in range(partitions // 2)]


def block(rng, length=256, first=True, errors=True, err_first=(0,), missing=(), partitions=P):
    cycles = []
    for c in range(length):
        inputs = Cycle(bin_valid=1, bin_first=int(first and c == 0), bins=bins_of(rng, partitions))
        if errors and c // 2 not in missing:
            inputs.err_valid = 1
            inputs.err_first = int(c % 2 == 0 and c // 2 in err_first)
            inputs.errors = error_of(rng, partitions)
        cycles.append(inputs)
    return cycles


def idle(count):
    return [Cycle() for _ in range(count)]


def model(config=arith.make_config(1, 1, 6, 0)):
    result = Tracker(P)
    result.write_config(config)
    return result


def test_bin_latency_and_order():
    rng = random.Random(1)
    stimulus = idle(5) + block(rng, errors=False)
    lines, _ = tracker.run(model(), stimulus)
    assert len(lines) == 256
    assert lines[0].out_cycle == 5 + 1 + 12 and lines[1].out_cycle == 5 + 1 + 13
    for index, line in enumerate(lines):
        assert line.pair == index // 2
        assert line.odd == bool(index % 2)
        assert line.out_cycle - line.src_cycle == (13 if line.odd else 12)
    assert lines[0].flags == 2 and lines[1].flags == 6 and lines[2].flags == 0


def test_bins_without_flag_are_dropped():
    rng = random.Random(2)
    stimulus = block(rng, length=30, first=False) + block(rng) + block(rng, length=9, first=False)
    lines, _ = tracker.run(model(), stimulus)
    assert len(lines) == 256
    assert lines[0].src_cycle == 31


def test_flag_inside_block():
    rng = random.Random(3)
    stimulus = block(rng, length=21) + block(rng, errors=False)
    lines, _ = tracker.run(model(), stimulus)

    # pairs 0 to 9 complete, the earlier bin of pair 10 is dropped
    assert len(lines) == 20 + 256
    assert lines[20].pair == 0 and lines[20].src_cycle == 22
    assert lines[19].pair == 9


def test_gap_keeps_every_line():
    rng = random.Random(4)
    stimulus = []
    for gap in (1, 2, 3, 5, 0):
        stimulus += block(rng) + idle(gap)
    lines, _ = tracker.run(model(), stimulus)
    assert len(lines) == 5 * 256
    assert all(line.out_cycle - line.src_cycle in (12, 13) for line in lines)


def test_error_needs_history_of_its_parity():
    rng = random.Random(5)
    first = model()
    tracker.run(first, block(rng) + block(rng))
    assert first.taps[0][0] == arith.INITIAL_TAPS and not first.events

    # the third block brings the error of the first, which has history
    tracker.run(first, block(rng))
    assert first.taps[0][0] != arith.INITIAL_TAPS
    assert len(first.events) == 1


def test_cut_block_invalidates_its_parity():
    rng = random.Random(6)
    stimulus = block(rng) + block(rng, length=100) + block(rng) + block(rng)
    sim = model()
    tracker.run(sim, stimulus)

    # blocks 2 and 3 bring the errors of 0 (full) and 1 (cut)
    assert [event.te_cycle for event in sim.events] == [256 + 100 + 255]
    assert sim.history_valid == [True, True]


def test_error_slot_rules():
    rng = random.Random(7)
    for options, used in (({}, 128), ({"missing": (40,)}, 40), ({"err_first": (0, 70)}, 70),
                          ({"err_first": (5,)}, 0), ({"errors": False}, 0)):
        sim = model()
        tracker.run(sim, block(rng) + block(rng) + block(rng, **options))
        changed = sum(sim.taps[0][2 * p] != arith.INITIAL_TAPS for p in range(128))
        assert changed <= used
        assert changed >= used - 2
        assert len(sim.events) == (1 if used == 128 else 0)


@pytest.mark.parametrize("cycle", [0, 1], ids=["earlier_missing", "later_missing"])
def test_half_present_pair_ends_only_its_partitions(cycle):
    """err_in_valid in one cycle of a pair: the partitions whose error is
    missing stop using the error block, the others go on to pair 127."""
    rng = random.Random(16)
    third = block(rng)
    third[2 * 40 + cycle].err_valid = 0
    sim = model()
    tracker.run(sim, block(rng) + block(rng) + third)
    for q in range(P):
        changed = [p for p in range(128) if sim.taps[q][2 * p] != arith.INITIAL_TAPS]
        if q % 2 == cycle:
            assert all(p < 40 for p in changed) and len(changed) >= 38
        else:
            assert len(changed) >= 126 and max(changed) >= 126
    assert not sim.events


def with_gap(cycles, position, count, held=False):
    """cycles with count idle cycles before local cycle position"""
    gap = idle(count)
    for inputs in gap:
        inputs.err_valid = int(held)
    return cycles[:position] + gap + cycles[position:]


@pytest.mark.parametrize("pair, count, held", [(0, 1, False), (40, 3, False), (40, 1, True), (127, 1, False)],
                         ids=["pair_0", "pair_40", "pair_40_held", "pair_127"])
def test_gap_inside_pair_stops_error_block(pair, count, held):
    rng = random.Random(14)
    third = with_gap(block(rng), 2 * pair + 1, count, held)
    sim = model()
    lines, _ = tracker.run(sim, block(rng) + block(rng) + third + block(rng, errors=False))
    assert len(lines) == 4 * 256
    assert all(line.out_cycle - line.src_cycle in (12, 13) for line in lines)
    changed = [p for p in range(128) if sim.taps[0][2 * p] != arith.INITIAL_TAPS]
    assert all(p < pair for p in changed)
    assert len(changed) >= pair - 2
    assert not sim.events

    # the same gap after the later bin leaves the error block in use
    rng = random.Random(14)
    third = with_gap(block(rng), 2 * pair + 2, count, held)
    sim = model()
    tracker.run(sim, block(rng) + block(rng) + third)
    assert len(sim.events) == 1


def test_err_first_in_later_bin_cycle_ends_error_block():
    rng = random.Random(15)
    third = block(rng)
    third[2 * 30 + 1].err_first = 1
    sim = model()
    tracker.run(sim, block(rng) + block(rng) + third)
    assert not sim.events
    for q, words in enumerate(sim.taps):
        last_used = 30 if q % 2 == 0 else 29
        for pair in range(128):
            moved = words[2 * pair] != arith.INITIAL_TAPS or words[2 * pair + 1] != arith.INITIAL_TAPS
            assert moved == (pair <= last_used), (q, pair)

    # a flag of pair 0 in the cycle of its later bin alone starts nothing
    third = block(rng, err_first=())
    third[1].err_first = 1
    sim = model()
    tracker.run(sim, block(rng) + block(rng) + third)
    assert all(words == [arith.INITIAL_TAPS] * 256 for words in sim.taps)
    assert not sim.events


def test_taps_used_from_block_n_plus_3():
    rng = random.Random(8)
    blocks = [block(rng, errors=n >= 2) for n in range(4)]
    sim = model(arith.make_config(1, 0, 4, 12))
    lines, _ = tracker.run(sim, [c for b in blocks for c in b])
    reference = model(0)
    quiet = [Cycle(**{**vars(c), "err_valid": 0, "err_first": 0}) for b in blocks for c in b]
    plain, _ = tracker.run(reference, quiet)
    for n in range(3):
        assert all(a.lanes == b.lanes for a, b in zip(lines[256 * n:256 * (n + 1)], plain[256 * n:]))
    differ = sum(a.lanes != b.lanes for a, b in zip(lines[768:], plain[768:]))
    assert differ > 200


def pulling_block(sim, rng):
    """A block whose errors carry the signs of Zpre of their own block.

    Every gradient then lowers S_xx and S_yy by about a thousand, so each
    new matrix differs from the one before.
    """
    cycles = block(rng, partitions=sim.partitions)
    history = sim.history[sim.blocks_since_reset % 2]
    if history[0][0] is None:
        return cycles
    for pair in range(128):
        for q in range(sim.partitions):
            zpre = history[q][pair][2]
            error = tuple(tuple(7 if part >= 0 else -8 for part in value) for value in zpre)
            cycles[2 * pair + q % 2].errors[q // 2] = error
    return cycles


def run_block(sim, cycles, candidates):
    """Run one block and return the candidate matrices that agree with its
    rotation on every line, and with its back-rotation on every tap word
    (None when no error is used in the block)."""
    shift = arith.config_fields(sim.read_config())["tap_shift"]
    parity = sim.blocks_since_reset % 2
    adapts = sim.history_valid[parity]
    taps = [list(words) for words in sim.taps]
    error_history = [list(pairs) for pairs in sim.history[parity]]
    count = len(sim.lines)
    tracker.run(sim, cycles)
    lines = sim.lines[count:]
    assert len(lines) == 256

    history = sim.history[parity]
    rotation = [matrix for matrix in candidates
                if all(line.lanes[0] == arith.rotate(matrix, history[int(line.odd)][line.pair][2])
                       for line in lines)]
    if not adapts:
        return rotation, None

    back = []
    for matrix in candidates:
        agrees = True
        for pair in range(128):
            for q in range(P):
                error = cycles[2 * pair + q].errors[0]
                error_w = arith.back_rotate(matrix, error)
                for offset in range(2):
                    local_bin = 2 * pair + offset
                    word = arith.update_taps(taps[q][local_bin], error_w,
                                             error_history[q][pair][offset], shift)
                    agrees = agrees and word == sim.taps[q][local_bin]
        if agrees:
            back.append(matrix)
    return rotation, back


IDENTITY = arith.matrix_of(arith.IDENTITY_STATE)


@pytest.mark.parametrize("gap, uses_new", [(6, False), (7, True)], ids=["te_plus_7", "te_plus_8"])
def test_matrix_switch_boundary(gap, uses_new):
    rng = random.Random(9)
    sim = model(arith.make_config(1, 1, 8, 0))
    for _ in range(3):
        run_block(sim, pulling_block(sim, rng), [])
    event = sim.events[0]
    assert event.te_cycle == 767
    assert event.matrix != IDENTITY

    # block 3 starts at t_b = t_e + gap + 1
    tracker.run(sim, idle(gap))
    start = sim.cycle
    assert start == event.te_cycle + gap + 1
    count = len(sim.lines)
    rotation, back = run_block(sim, pulling_block(sim, rng), [IDENTITY, event.matrix])
    expected = event.matrix if uses_new else IDENTITY
    assert rotation == [expected]
    assert back == [expected]
    first = sim.lines[count]
    assert first.pair == 0 and not first.odd and first.src_cycle == start + 1
    assert bool(first.flags & 1) == uses_new
    assert all(not line.flags & 1 for line in sim.lines[count + 1:])

    # back to back, block 4 takes the matrix if block 3 did not
    count = len(sim.lines)
    rotation, back = run_block(sim, pulling_block(sim, rng), [IDENTITY, event.matrix])
    assert rotation == [event.matrix] and back == [event.matrix]
    assert sim.lines[count].flags & 1 == (0 if uses_new else 1)
    flagged = [line for line in sim.lines if line.flags & 1]
    assert len(flagged) == 1 and flagged[0].te_cycle == event.te_cycle


def test_matrix_switch_at_later_bin_of_pair_0():
    # idle cycles before block 3, idle cycles inside its pair 0, new matrix
    for before, inside, uses_new in ((6, 1, True), (5, 1, False), (0, 8, True)):
        rng = random.Random(9)
        sim = model(arith.make_config(1, 1, 8, 0))
        for _ in range(3):
            run_block(sim, pulling_block(sim, rng), [])
        event = sim.events[0]
        tracker.run(sim, idle(before))
        later = sim.cycle + 1 + inside
        assert later == event.te_cycle + before + inside + 2

        parity = sim.blocks_since_reset % 2
        count = len(sim.lines)
        tracker.run(sim, with_gap(pulling_block(sim, rng), 1, inside))
        lines = sim.lines[count:]
        history = sim.history[parity]
        rotation = [matrix for matrix in (IDENTITY, event.matrix)
                    if all(line.lanes[0] == arith.rotate(matrix, history[int(line.odd)][line.pair][2])
                           for line in lines)]
        assert rotation == [event.matrix if uses_new else IDENTITY]
        assert lines[0].src_cycle == later
        assert bool(lines[0].flags & 1) == uses_new


def test_back_to_back_blocks_use_one_matrix_each():
    rng = random.Random(13)
    sim = model(arith.make_config(1, 1, 8, 0))
    gaps = [0] * 8 + [300, 0]
    sources = []
    for n, gap in enumerate(gaps):
        tracker.run(sim, idle(gap))
        start = sim.cycle
        due = [event for event in sim.events if event.te_cycle + tracker.MATRIX_SWITCH <= start + 1]
        sources.append(due[-1] if due else None)
        expected = due[-1].matrix if due else IDENTITY
        candidates = [IDENTITY] + [event.matrix for event in sim.events]
        assert len(set(candidates)) == len(candidates)

        count = len(sim.lines)
        rotation, back = run_block(sim, pulling_block(sim, rng), candidates)
        assert rotation == [expected], f"block {n}"
        assert back == (None if n < 2 else [expected]), f"block {n}"
        first = sim.lines[count]
        switched = n > 0 and sources[n] is not sources[n - 1]
        assert bool(first.flags & 1) == switched
        if switched:
            assert first.te_cycle == sources[n].te_cycle
    assert len(sim.events) == len(gaps) - 2

    # back to back, the error of block n rotates block n + 4 on
    assert sources[:4] == [None] * 4
    assert sources[4:8] == sim.events[0:4]

    # after the long gap both pending matrices are due and the newer is taken
    assert sources[8] is sim.events[5]


def test_core_reset():
    rng = random.Random(10)
    stimulus = block(rng) + block(rng, length=100)
    for inputs in stimulus[300:312]:
        inputs.rst_n = 0
    stimulus += idle(200) + block(rng)
    sim = model()
    lines, _ = tracker.run(sim, stimulus)
    # lines due up to RESET_DELIVERED cycles after the fall cycle are delivered
    delivered = 300 + tracker.RESET_DELIVERED
    before = [line for line in lines if line.out_cycle <= delivered]
    assert before[-1].out_cycle == delivered
    after = [line for line in lines if line.out_cycle > delivered]
    assert after[0].src_cycle == 556 + 1 and len(after) == 256
    assert sim.read_config() == arith.CONFIG_DEFAULT
    assert sim.read_state() == arith.IDENTITY_STATE

    early = block(rng) + block(rng, length=10)
    for inputs in early[260:270]:
        inputs.rst_n = 0
    early += idle(150) + block(rng)
    with pytest.raises(ModelError):
        tracker.run(model(), early)


# HOST COMMAND ACROSS A CORE RESET

LOADED_TAPS = ((0x1234, -0x0567), (-3, 4), (0x0100, 0), (-0x2000, 0x0FFF))
WRITTEN_TAPS = ((-0x1111, 0x2222), (5, -6), (0, 0x0400), (0x3000, -0x0100))
WRITTEN_CONFIG = arith.make_config(1, 1, 3, 9)


def crossing(kind, local_bin=0, data=0, fall=20, low=8, after=200):
    """A command posted in cycle 10 that a core reset meets in cycle fall"""
    stimulus = idle(fall) + [Cycle(rst_n=0) for _ in range(low)] + idle(after)
    return stimulus, [(10, kind, 1, local_bin, data)]


def crossing_run(rerun, kind, local_bin=0, data=0, **timing):
    sim = Tracker(P, rerun)
    sim.write_tap(1, 7, LOADED_TAPS)
    sim.write_config(arith.make_config(1, 0, 6, 0))
    sim.set_state(SWAP_STATE)
    stimulus, ops = crossing(kind, local_bin, data, **timing)
    tracker.run(sim, stimulus, ops)
    return sim


@pytest.mark.parametrize("rerun", [False, True], ids=["before", "again"])
def test_read_across_core_reset(rerun):
    sim = crossing_run(rerun, 6, local_bin=7)
    word = arith.INITIAL_TAPS if rerun else LOADED_TAPS
    assert sim.results == [arith.pack_quad(word)]
    assert sim.read_tap(1, 7) == arith.INITIAL_TAPS

    sim = crossing_run(rerun, 8)
    state = arith.IDENTITY_STATE if rerun else SWAP_STATE
    assert sim.results == [arith.pack_quad(state)]
    assert sim.read_state() == arith.IDENTITY_STATE


@pytest.mark.parametrize("rerun", [False, True], ids=["before", "again"])
def test_write_across_core_reset(rerun):
    word = arith.pack_quad(WRITTEN_TAPS)
    sim = crossing_run(rerun, 7, local_bin=7, data=word)
    assert sim.results == [word]
    assert sim.read_tap(1, 7) == (WRITTEN_TAPS if rerun else arith.INITIAL_TAPS)

    sim = crossing_run(rerun, 9, data=WRITTEN_CONFIG)
    assert sim.read_config() == (WRITTEN_CONFIG if rerun else arith.CONFIG_DEFAULT)


def test_command_runs_again_when_the_initialization_ends():
    word = arith.pack_quad(WRITTEN_TAPS)
    sim = Tracker(P, rerun=True)
    sim.post_command(tracker.TAP_WRITE, 1, 3, word)
    for inputs in [Cycle(rst_n=0)] * 8 + idle(tracker.INIT_CYCLES):
        sim.step(inputs)
    assert sim.results == [] and sim.read_tap(1, 3) == arith.INITIAL_TAPS
    sim.step(Cycle())
    assert sim.results == [word] and sim.read_tap(1, 3) == WRITTEN_TAPS

    # a second reset inside the initialization keeps the command for the next one
    sim = Tracker(P, rerun=True)
    sim.post_command(tracker.CFG_WRITE, data=WRITTEN_CONFIG)
    for inputs in [Cycle(rst_n=0)] * 8 + idle(50) + [Cycle(rst_n=0)] * 8 + idle(tracker.INIT_CYCLES):
        sim.step(inputs)
    assert sim.results == [] and sim.read_config() == arith.CONFIG_DEFAULT
    sim.step(Cycle())
    assert sim.results == [WRITTEN_CONFIG] and sim.read_config() == WRITTEN_CONFIG


def test_command_needs_a_core_reset():
    with pytest.raises(ModelError):
        tracker.run(Tracker(P), idle(30), [(10, 6, 0, 0, 0)])
    stimulus, ops = crossing(6)
    with pytest.raises(ModelError):
        tracker.run(Tracker(P), stimulus, ops + [(12, 8, 0, 0, 0)])
    with pytest.raises(ModelError):
        tracker.run(Tracker(P), stimulus, [(22, 6, 0, 0, 0)])


def test_block_pipeline_matches_cycle_model():
    rng = random.Random(11)
    config = arith.make_config(1, 0, 5, 12)
    stimulus = [c for n in range(5) for c in block(rng, errors=n >= 2)]
    sim = model(config)
    sim.set_state(SWAP_STATE)
    lines, _ = tracker.run(sim, stimulus)

    pipe = BlockPipeline(P)
    pipe.config = config
    pipe.set_state(SWAP_STATE)
    for n in range(5):
        cycles = stimulus[256 * n:256 * (n + 1)]
        early = tuple(tuple(np.array([c.bins[q][i][part] for c in cycles[0::2] for q in range(P)])
                            for part in range(2)) for i in range(2))
        late = tuple(tuple(np.array([c.bins[q][i][part] for c in cycles[1::2] for q in range(P)])
                           for part in range(2)) for i in range(2))
        _, folded = pipe.process(early, late)
        expected = [tuple(tuple(int(folded[i][part][2 * p + q]) for part in range(2)) for i in range(2))
                    for p in range(128) for q in range(P)]
        got = [line.lanes[0] for line in lines[256 * n:256 * (n + 1)]]
        assert got == expected
        if n >= 2:
            errors = tuple(tuple(np.array([c.errors[0][i][part] for c in cycles])
                                 for part in range(2)) for i in range(2))
            pipe.adapt(n - 2, errors)
    for q in range(P):
        for local_bin in range(256):
            half = local_bin % 2
            k = 2 * (local_bin // 2) + q
            word = tuple((int(w[0][k]), int(w[1][k])) for w in pipe.taps[half])
            assert word == sim.read_tap(q, local_bin)


# THE TRACKER AT P = 8 (N = 2,048)
# Lane m of the input carries partition m, and output lane m carries
# partition 2m on the even line and 2m+1 on the odd line of each pair.

WIDE = 8


def test_lines_at_p8():
    rng = random.Random(21)
    stimulus = idle(3) + block(rng, errors=False, partitions=WIDE) + idle(2) + block(rng, errors=False,
                                                                                      partitions=WIDE)
    lines, _ = tracker.run(Tracker(WIDE), stimulus)
    assert len(lines) == 2 * 256
    starts = [3, 3 + 256 + 2]
    for index, line in enumerate(lines):
        pair, odd = index % 256 // 2, index % 2
        early = stimulus[starts[index // 256] + 2 * pair]
        assert line.pair == pair and line.odd == bool(odd)
        assert line.src_cycle == starts[index // 256] + 2 * pair + 1
        assert line.out_cycle - line.src_cycle == (tracker.BIN_LATENCY_ODD if odd else tracker.BIN_LATENCY_EVEN)
        assert len(line.lanes) == WIDE // 2
        for lane, folded in enumerate(line.lanes):
            q = 2 * lane + odd
            zpre = arith.fold(arith.equalize(arith.INITIAL_TAPS, early.bins[q]),
                              arith.equalize(arith.INITIAL_TAPS, stimulus[line.src_cycle].bins[q]))
            assert folded == arith.rotate(IDENTITY, zpre)
    assert [line.out_cycle - line.src_cycle for line in lines[:2]] == [12, 13]
    assert lines[0].flags == 2 and lines[1].flags == 6 and lines[256].flags == 2


@pytest.mark.parametrize("gap, uses_new", [(6, False), (7, True)], ids=["te_plus_7", "te_plus_8"])
def test_every_partition_switches_in_one_block_at_p8(gap, uses_new):
    rng = random.Random(22)
    sim = Tracker(WIDE)
    sim.write_config(arith.make_config(1, 1, 8, 0))
    for _ in range(3):
        tracker.run(sim, pulling_block(sim, rng))
    event = sim.events[0]
    tracker.run(sim, idle(gap))
    assert sim.cycle == event.te_cycle + gap + 1

    # block 3 keeps the identity or takes the new matrix, block 4 has it
    count = len(sim.lines)
    tracker.run(sim, pulling_block(sim, rng) + pulling_block(sim, rng))
    lines = sim.lines[count:]
    assert len(lines) == 2 * 256
    for index, expected in ((0, event.matrix if uses_new else IDENTITY), (256, event.matrix)):
        for line in lines[index:index + 256]:
            assert all(folded == arith.rotate(expected, zpre) for zpre, folded in zip(line.zpre, line.lanes))
        other = IDENTITY if expected == event.matrix else event.matrix
        assert gen_cases.partitions_telling(lines, index, other) == set(range(WIDE))
    assert bool(lines[0].flags & 1) == uses_new and bool(lines[256].flags & 1) != uses_new


def test_gradients_of_eight_partitions():
    """The estimator sums the partial gradients of every partition. The
    state starts half a matrix step from the points where the matrix changes
    and moves by less than that, so the matrix holds and the block pipeline,
    which switches matrices earlier, can follow the cycle model."""
    rng = random.Random(23)
    state = ((0x4080, 0x0080), (0x0080, -0x0080), (-0x0080, 0x0080), (0x4080, -0x0080))
    config = arith.make_config(1, 1, 6, 2)
    stimulus = [c for n in range(5) for c in block(rng, errors=n >= 2, partitions=WIDE)]
    sim = Tracker(WIDE)
    sim.write_config(config)
    sim.set_state(state)
    lines, _ = tracker.run(sim, stimulus)
    assert len(sim.events) == 3
    assert all(event.matrix == arith.matrix_of(state) for event in sim.events)

    pipe = BlockPipeline(WIDE)
    pipe.config = config
    pipe.set_state(state)
    for n in range(5):
        cycles = stimulus[256 * n:256 * (n + 1)]
        early = tuple(tuple(np.array([c.bins[q][i][part] for c in cycles[0::2] for q in range(WIDE)])
                            for part in range(2)) for i in range(2))
        late = tuple(tuple(np.array([c.bins[q][i][part] for c in cycles[1::2] for q in range(WIDE)])
                           for part in range(2)) for i in range(2))
        _, folded = pipe.process(early, late)
        got = [lane for line in lines[256 * n:256 * (n + 1)] for lane in line.lanes]
        expected = [tuple(tuple(int(folded[i][part][WIDE * p + 2 * lane + odd]) for part in range(2))
                          for i in range(2))
                    for p in range(128) for odd in range(2) for lane in range(WIDE // 2)]
        assert got == expected
        if n >= 2:
            errors = tuple(tuple(np.array([cycles[2 * p + q % 2].errors[q // 2][i][part]
                                           for p in range(128) for q in range(WIDE)])
                                 for part in range(2)) for i in range(2))
            gradients = pipe.adapt(n - 2, errors)
            for q in range(WIDE):
                assert sim.events[n - 2].gradients[q] == tuple((int(g[0][q]), int(g[1][q])) for g in gradients)
    assert sim.read_state() == pipe.state != state
    for q in range(WIDE):
        for local_bin in range(256):
            k = WIDE * (local_bin // 2) + q
            word = tuple((int(w[0][k]), int(w[1][k])) for w in pipe.taps[local_bin % 2])
            assert word == sim.read_tap(q, local_bin)


# CONVERGENCE WITH THE MATRIX HELD (DR-1)
# A DP-QPSK signal at two samples per symbol with raised-cosine spectrum
# (roll-off 0.2) passes a Jones rotation and a short T/2 echo per
# polarization. The constant-modulus error of the output symbols is taken
# back to the frequency domain and quantized to 4-bit I/Q.

BLOCKS = 40
COST_FACTOR = 4


def channel_spectra(rng, partitions, count):
    symbols = 128 * partitions
    size = 2 * symbols
    frequency = np.abs(np.fft.fftfreq(size, d=0.5))
    rolloff = 0.2
    edge = (1 - rolloff) / 2
    pulse = np.where(frequency <= edge, 1.0,
                     np.where(frequency >= 1 - edge, 0.0,
                              0.5 * (1 + np.cos(np.pi / rolloff * (frequency - edge)))))
    echo = [np.fft.fft([1, 0.3, -0.1], size), np.fft.fft([1, -0.2, 0.15], size)]
    theta, phi = 0.5, 0.7
    jones = np.array([[np.cos(theta), -np.sin(theta) * np.exp(-1j * phi)],
                      [np.sin(theta) * np.exp(1j * phi), np.cos(theta)]])
    for _ in range(count):
        data = (rng.choice([-1, 1], (2, symbols)) + 1j * rng.choice([-1, 1], (2, symbols))) / np.sqrt(2)
        spectrum = np.fft.fft(data, axis=1)[:, np.arange(size) % symbols] * pulse
        spectrum = jones @ np.stack([spectrum[0] * echo[0], spectrum[1] * echo[1]])
        noise = rng.normal(size=spectrum.shape) + 1j * rng.normal(size=spectrum.shape)
        yield spectrum + 0.02 * np.sqrt(symbols) * noise


def quantize(values, bits):
    limit = 1 << (bits - 1)
    parts = [np.clip(np.round(part), -limit, limit - 1).astype(np.int64) for part in (values.real, values.imag)]
    return tuple(parts)


def cma_costs(state, partitions=8, tap_shift=4, seed=1):
    rng = np.random.default_rng(seed)
    symbols = 128 * partitions
    scale = 30 / np.sqrt(symbols)
    radius = (0.5 * scale) ** 2
    pipe = BlockPipeline(partitions)
    pipe.config = arith.make_config(tap_adapt_en=1, tap_shift=tap_shift)
    pipe.set_state(state)
    errors = {}
    error_gain = None
    costs = []
    for n, spectrum in enumerate(channel_spectra(rng, partitions, BLOCKS)):
        halves = [spectrum[:, half * symbols:(half + 1) * symbols] * scale for half in range(2)]
        early, late = [tuple(quantize(half[i], 8) for i in range(2)) for half in halves]
        _, folded = pipe.process(early, late)
        outputs = [np.fft.ifft((folded[i][0] + 1j * folded[i][1]) / 2) for i in range(2)]
        power = [np.abs(y) ** 2 for y in outputs]
        costs.append(np.mean([(p - radius) ** 2 for p in power]) / radius ** 2)
        spectra = [np.fft.fft(y * (p - radius)) for y, p in zip(outputs, power)]

        # the error scale is fixed on the first block, about 3 LSB rms
        if error_gain is None:
            error_gain = 3 / np.sqrt(np.mean(np.abs(spectra[0]) ** 2) / 2)
        errors[n] = tuple(quantize(s * error_gain, 4) for s in spectra)
        if n >= 2:
            pipe.adapt(n - 2, errors.pop(n - 2))
    return costs


@pytest.mark.parametrize("partitions", [6, 8], ids=["n1536", "n2048"])
@pytest.mark.parametrize("state", [arith.IDENTITY_STATE, SWAP_STATE, MINUS_STATE],
                         ids=["identity", "swap", "minus_identity"])
def test_cma_converges_with_matrix_held(state, partitions):
    costs = cma_costs(state, partitions)
    start = costs[0]
    end = float(np.mean(costs[-5:]))
    print(f"CMA cost {start:.3f} to {end:.3f}")
    assert end * COST_FACTOR < start


# CASE FILES
# The cases of P = 6 stand in tests/cases/NAME and those of P = 8 in
# tests/cases/p8/NAME.

CHECKED_CASES = {6: ("tap_idle", "flags", "pair_gaps", "tap_steps", "reset_command", "error_timing"),
                 8: ("tap_idle", "tap_traffic", "flags", "pair_gaps", "tap_steps", "reset_command",
                     "error_timing")}


def case_file(partitions, name, file_name):
    return os.path.join(gen_cases.case_folder(os.path.join(ROOT, "tests", "cases"), partitions), name, file_name)


@pytest.fixture(params=gen_cases.SIZES, ids=lambda count: f"p{count}")
def partitions(request):
    gen_cases.use_partitions(request.param)
    yield request.param
    gen_cases.use_partitions(6)


def test_case_files_match_generator(tmp_path, partitions):
    for name in CHECKED_CASES[partitions]:
        gen_cases.write_case(str(tmp_path), name, *gen_cases.CASES[name]())
        for file_name in ("stim.hex", "expect.hex", "setup.hex", "final.hex", "ops.hex", "meta.hex"):
            with open(tmp_path / name / file_name) as fresh, open(case_file(partitions, name, file_name)) as committed:
                assert fresh.read() == committed.read(), f"P = {partitions}, {name}/{file_name} is stale"


def test_case_file_counts(partitions):
    widths = {"stim.hex": 10 * partitions + 2, "expect.hex": 28 + 5 * partitions,
              "setup.hex": 38, "final.hex": 38, "ops.hex": 46}
    for name in gen_cases.CASES:
        with open(case_file(partitions, name, "meta.hex")) as handle:
            counts = [int(line, 16) for line in handle]
        rows = {}
        for file_name, width in widths.items():
            with open(case_file(partitions, name, file_name)) as handle:
                rows[file_name] = handle.read().split()
            assert all(len(row) == width for row in rows[file_name])
        assert len(rows["stim.hex"]) == counts[0]
        assert len(rows["expect.hex"]) == max(counts[1], 1)
        assert len(rows["setup.hex"]) == counts[2] + 1
        assert len(rows["final.hex"]) == counts[3] + 1
        assert len(rows["ops.hex"]) == counts[4] + 1
        outs = [int(row[20:28], 16) for row in rows["expect.hex"][:counts[1]]]
        assert outs == sorted(set(outs))


def read_records(partitions, name, file_name):
    """(kind, partition) of each host record, the end marker left out"""
    with open(case_file(partitions, name, file_name)) as handle:
        rows = handle.read().split()[:-1]
    offset = 8 if file_name == "ops.hex" else 0
    return [(int(row[offset:offset + 2], 16), int(row[offset + 2:offset + 4], 16)) for row in rows]


def test_p8_cases_read_every_partition():
    reads = {partition for kind, partition in read_records(8, "tap_idle", "final.hex") if kind == 1}
    assert reads == set(range(8))
    traffic = {partition for kind, partition in read_records(8, "tap_traffic", "ops.hex") if kind == 4}
    assert {6, 7} <= traffic


def test_p8_host_write_meets_update_drain():
    with open(case_file(8, "tap_traffic", "ops.hex")) as handle:
        ops = [(int(row[0:8], 16), int(row[8:10], 16), int(row[10:12], 16), int(row[12:14], 16))
               for row in handle.read().split()[:-1]]
    assert ops[-1] == (2240, gen_cases.KIND_TAP_WRITE, 0, 4)
    with open(case_file(8, "tap_traffic", "final.hex")) as handle:
        reads = {(int(row[2:4], 16), int(row[4:6], 16)) for row in handle.read().split()[:-1]
                 if int(row[0:2], 16) == gen_cases.KIND_TAP_READ}
    assert {(0, local_bin) for local_bin in [4] + list(range(250, 256))} <= reads


def read_expect(name, partitions=6):
    with open(case_file(partitions, name, "expect.hex")) as handle:
        rows = handle.read().split()
    return [{"src": int(row[0:8], 16), "te": int(row[8:16], 16), "flags": int(row[16:18], 16),
             "pair": int(row[18:20], 16), "out": int(row[20:28], 16)} for row in rows]


def test_rotation_case_boundary(partitions):
    lines = {(line["src"], line["flags"] & 4): line for line in read_expect("rotation", partitions)}
    assert lines[(10503, 0)]["flags"] == 2
    assert lines[(10759, 0)]["flags"] == 3 and lines[(10759, 0)]["te"] == 10495
    block_44 = lines[(11278, 0)]
    assert block_44["flags"] == 3 and block_44["te"] == 11269
    assert block_44["src"] + 4 - block_44["te"] == 13


def test_core_reset_case_frames_after_reset(partitions):
    with open(case_file(partitions, "core_reset", "stim.hex")) as handle:
        ctrl = [int(row[-2:], 16) for row in handle.read().split()]
    fall = next(cycle for cycle, value in enumerate(ctrl) if not value & 0x10)
    lines = read_expect("core_reset", partitions)
    delivered = fall + tracker.RESET_DELIVERED
    before = [line for line in lines if line["out"] <= delivered]
    block_start = max(line["src"] for line in before if line["flags"] & 6 == 2) - 1
    assert sum(line["src"] > block_start for line in before) == 102
    after = [line for line in lines if line["out"] > delivered]
    assert after[0]["flags"] == 2 and after[0]["pair"] == 0


def test_core_reset_case_meets_every_phase_of_a_block(partitions):
    with open(case_file(partitions, "core_reset", "stim.hex")) as handle:
        ctrl = [int(row[-2:], 16) for row in handle.read().split()]
    falls = [cycle for cycle in range(1, len(ctrl)) if ctrl[cycle - 1] & 0x10 and not ctrl[cycle] & 0x10]
    lines = read_expect("core_reset", partitions)
    assert len(falls) == 13
    falls = falls[1:]
    last = []
    for fall in falls:
        delivered = fall + tracker.RESET_DELIVERED
        before = [line for line in lines if line["out"] <= delivered]
        index = 2 * before[-1]["pair"] + (before[-1]["flags"] >> 2 & 1)
        last.append(index if before[-1]["out"] == delivered else "gap")
        assert not [line for line in lines if delivered < line["out"] <= fall + tracker.FLAG_MARGIN]
    assert len(falls) == 12
    assert set(last) == {255, 0, 1, 2, 3, 128, 129, 254, "gap"}


def test_reset_command_case_meets_every_command_with_a_reset(partitions):
    with open(case_file(partitions, "reset_command", "stim.hex")) as handle:
        ctrl = [int(row[-2:], 16) for row in handle.read().split()]
    falls = [cycle for cycle in range(1, len(ctrl)) if ctrl[cycle - 1] & 0x10 and not ctrl[cycle] & 0x10]
    with open(case_file(partitions, "reset_command", "ops.hex")) as handle:
        ops = [(int(row[0:8], 16), int(row[8:10], 16)) for row in handle.read().split()][:-1]
    commands = [cycle for cycle, kind in ops if kind in tracker.CROSSING_KINDS]
    assert len(commands) == len(falls) == 10
    leads = []
    for cycle, fall in zip(commands, falls):
        assert cycle % 5 == 0 and cycle < fall
        assert not any(cycle < other < fall for other, _ in ops)
        leads.append(fall - cycle)
    assert min(leads) == 4 and max(leads) == 120
