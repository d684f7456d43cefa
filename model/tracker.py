from dataclasses import dataclass, field

import arith

# TIMING AT THE TOP PORTS
BIN_LATENCY_EVEN = 12       # later bin of a pair to its folded bin, partition 2m
BIN_LATENCY_ODD = 13        # same for partition 2m+1
MATRIX_SWITCH = 9           # t_e to the earliest later bin of pair 0 that takes the new matrix
INIT_CYCLES = 160           # rst_n rising to the end of the tap initialization
FLAG_MARGIN = 200           # first bin_in_first that the model accepts after rst_n rises
RESET_DELIVERED = 2         # cycles after the rst_n fall cycle whose folded bins are still delivered

BLOCK_CYCLES = 256
PAIRS = 128

# HOST COMMANDS
TAP_READ = 0x1
TAP_WRITE = 0x2
CFG_READ = 0x3
CFG_WRITE = 0x4
ROT_READ = 0x5


class ModelError(Exception):
    pass


@dataclass
class Cycle:
    rst_n: int = 1
    bin_valid: int = 0
    bin_first: int = 0
    bins: list = None           # P bins, (x, y) with x, y as (I, Q)
    err_valid: int = 0
    err_first: int = 0
    errors: list = None         # P/2 lanes of (e_x, e_y)


@dataclass
class Line:
    out_cycle: int
    src_cycle: int
    pair: int
    odd: bool
    lanes: list
    flags: int = 0
    te_cycle: int = 0
    matrix: tuple = None        # rotation matrix of the line
    zpre: list = None           # Zpre of each lane, before the rotation


@dataclass
class MatrixEvent:
    te_cycle: int
    state: tuple
    matrix: tuple
    gradients: list = field(default_factory=list)


class Tracker:
    """rerun picks the outcome of a command that a core reset meets in
    flight: completed before the reset (False) or executed again once the
    initialization ends (True)."""

    def __init__(self, partitions=8, rerun=False):
        if partitions % 2:
            raise ModelError("the partition count must be even")
        self.partitions = partitions
        self.lanes = partitions // 2
        self.cycle = 0
        self.lines = []
        self.events = []
        self.in_reset = False
        self.rise_cycle = None
        self.rerun = rerun
        self.command = None
        self.deferred = None
        self.results = []
        self.reset_core()

    # RESET

    def reset_core(self):
        count = self.partitions
        self.config = arith.CONFIG_DEFAULT
        self.taps = [[arith.INITIAL_TAPS] * BLOCK_CYCLES for _ in range(count)]
        self.state = arith.IDENTITY_STATE
        self.matrix = arith.matrix_of(self.state)
        self.matrix_pending = []
        self.switch_event = None
        self.history = [[[None] * PAIRS for _ in range(count)] for _ in range(2)]
        self.history_valid = [False, False]
        self.blocks_since_reset = 0
        self.in_block = False
        self.local = 0
        self.parity = 0
        self.use_history = False
        self.error_active = [False, False]
        self.errors_used = [0, 0]
        self.early = [None] * count
        self.early_error = None
        self.early_cycle = None
        self.sums = None

    # HOST ACCESS

    def write_tap(self, partition, local_bin, taps):
        self.taps[partition][local_bin] = tuple(taps)

    def read_tap(self, partition, local_bin):
        return self.taps[partition][local_bin]

    def write_config(self, config):
        self.config = config & 0xFFF

    def read_config(self):
        return self.config

    def read_state(self):
        return self.state

    def set_state(self, state):
        """Load the matrix state directly, for model-level tests only."""
        self.state = tuple(state)
        self.matrix = arith.matrix_of(self.state)

    def execute(self, opcode, partition=0, local_bin=0, data=0):
        """Run one host command. data and the result are DATA3 to DATA0 as one word."""
        if opcode == TAP_READ:
            return arith.pack_quad(self.read_tap(partition, local_bin))
        if opcode == TAP_WRITE:
            self.write_tap(partition, local_bin, arith.unpack_quad(data))
            return data
        if opcode == CFG_READ:
            return self.read_config()
        if opcode == CFG_WRITE:
            self.write_config(data)
            return data
        if opcode == ROT_READ:
            return arith.pack_quad(self.read_state())
        raise ModelError(f"opcode {opcode} starts no command")

    # COMMAND ACROSS A CORE RESET
    # The command stays in flight until rst_n falls. Its result goes to
    # results, from the state before the reset or from the reset state.

    def post_command(self, opcode, partition=0, local_bin=0, data=0):
        if self.command is not None or self.deferred is not None:
            raise ModelError(f"cycle {self.cycle}: a command is already in flight")
        if self.in_reset:
            raise ModelError(f"cycle {self.cycle}: CMD write while rst_n is low")
        self.command = (opcode, partition, local_bin, data)

    # CYCLE

    def step(self, inputs):
        t = self.cycle
        self.cycle += 1

        # lines due more than RESET_DELIVERED cycles after the fall cycle are lost
        if not inputs.rst_n:
            if not self.in_reset:
                self.lines = [line for line in self.lines if line.out_cycle <= t + RESET_DELIVERED]
                if self.command is not None and not self.rerun:
                    self.results.append(self.execute(*self.command))
                elif self.command is not None:
                    self.deferred = self.command
                self.command = None
                self.reset_core()
                self.in_reset = True
            return
        if self.in_reset:
            self.in_reset = False
            self.rise_cycle = t
        if self.deferred is not None and t >= self.rise_cycle + INIT_CYCLES:
            self.results.append(self.execute(*self.deferred))
            self.deferred = None

        if not inputs.bin_valid:
            return
        # The initialization may end anywhere up to INIT_CYCLES after the
        # release, so an early flag has no single outcome and is refused.
        if inputs.bin_first:
            if self.rise_cycle is not None and t < self.rise_cycle + FLAG_MARGIN:
                raise ModelError(f"bin_in_first in cycle {t} is too close to the reset release")
            self.start_block()
        elif not self.in_block:
            return

        error_inputs = (inputs.err_valid, inputs.err_first, inputs.errors)
        if self.local % 2 == 0:
            for q in range(self.partitions):
                bin_value = inputs.bins[q]
                self.early[q] = (bin_value, arith.equalize(self.taps[q][self.local], bin_value))
            self.early_error = error_inputs
            self.early_cycle = t
        else:
            self.finish_pair(t, self.local // 2, inputs.bins, error_inputs)

        self.local += 1
        if self.local == BLOCK_CYCLES:
            self.history_valid[self.parity] = True
            self.in_block = False

    def start_block(self):
        self.parity = self.blocks_since_reset % 2
        self.blocks_since_reset += 1
        self.use_history = self.history_valid[self.parity]
        self.history_valid[self.parity] = False
        self.in_block = True
        self.local = 0
        self.error_active = [False, False]
        self.errors_used = [0, 0]
        self.sums = [[(0, 0)] * 4 for _ in range(self.partitions)]

    # MATRIX SWITCH
    # The block takes the newest matrix that is due by the later bin of its
    # pair 0 and keeps it for its rotation and the back-rotation in its
    # slots. A block cut before that bin takes none.

    def switch_matrix(self, t):
        while self.matrix_pending and self.matrix_pending[0].te_cycle + MATRIX_SWITCH <= t:
            self.switch_event = self.matrix_pending.pop(0)
            self.matrix = self.switch_event.matrix

    # ERROR SLOT
    # The even partitions take their error from the cycle of the earlier bin
    # and the odd ones from the cycle of the later bin, and each keeps its own
    # error block in use: a pair whose error is present in only one of its
    # cycles ends the use for the partitions whose error is missing and not
    # for the others. The two bins must come in consecutive cycles.
    # err_in_first counts only in the cycle of the earlier bin. In the cycle
    # of the later bin it starts an error block out of step with the pairs:
    # the odd partitions drop that cycle's error, and the error block in use
    # ends after the pair for every partition.

    def error_used(self, pair, early, late, contiguous):
        """[even, odd]: whether the partitions of each kind use this pair's error"""
        present = (early[0] and contiguous, late[0] and contiguous and not late[1])
        flagged = early[1]
        for kind in range(2):
            if pair == 0:
                self.error_active[kind] = bool(present[kind] and flagged and self.use_history)
            else:
                self.error_active[kind] = bool(self.error_active[kind] and present[kind] and not flagged)
        return list(self.error_active)

    def finish_pair(self, t, pair, bins, late_error):
        if pair == 0:
            self.switch_matrix(t)
        fields = arith.config_fields(self.config)
        used = self.error_used(pair, self.early_error, late_error, t == self.early_cycle + 1)
        out_of_step = bool(late_error[1])
        history = self.history[self.parity]
        outputs = []
        folded = []

        for q in range(self.partitions):
            early_bin, early_z = self.early[q]
            late_bin = bins[q]
            late_z = arith.equalize(self.taps[q][2 * pair + 1], late_bin)
            zpre = arith.fold(early_z, late_z)
            folded.append(zpre)
            outputs.append(arith.rotate(self.matrix, zpre))

            old = history[q][pair]
            history[q][pair] = (early_bin, late_bin, zpre)
            if not used[q % 2]:
                continue

            lane_error = self.early_error if q % 2 == 0 else late_error
            error = lane_error[2][q // 2]
            if fields["tap_adapt_en"]:
                error_w = arith.back_rotate(self.matrix, error)
                for offset in range(2):
                    local_bin = 2 * pair + offset
                    self.taps[q][local_bin] = arith.update_taps(
                        self.taps[q][local_bin], error_w, old[offset], fields["tap_shift"])
            terms = arith.gradient_terms(error, old[2])
            self.sums[q] = [arith.cadd(s, term) for s, term in zip(self.sums[q], terms)]

        # OUTPUT LINES
        even = Line(t + BIN_LATENCY_EVEN, t, pair, False, outputs[0::2], matrix=self.matrix, zpre=folded[0::2])
        odd = Line(t + BIN_LATENCY_ODD, t, pair, True, outputs[1::2], matrix=self.matrix, zpre=folded[1::2])
        if pair == 0:
            even.flags |= 2
            odd.flags |= 2
        odd.flags |= 4
        if self.switch_event is not None:
            even.flags |= 1
            even.te_cycle = self.switch_event.te_cycle
            self.switch_event = None
        self.lines += [even, odd]

        # ROTATION ESTIMATOR
        for kind in range(2):
            if used[kind] and not out_of_step:
                self.errors_used[kind] += 1
        if out_of_step:
            self.error_active = [False, False]
        if pair == PAIRS - 1 and self.errors_used == [PAIRS, PAIRS]:
            gradients = [arith.finish_gradient(s) for s in self.sums]
            if fields["rot_adapt_en"]:
                total = [(sum(g[i][0] for g in gradients), sum(g[i][1] for g in gradients))
                         for i in range(4)]
                self.state = arith.update_state(self.state, total, fields["rot_shift"])
                event = MatrixEvent(t, self.state, arith.matrix_of(self.state), gradients)
                self.events.append(event)
                self.matrix_pending.append(event)


# RUNNING A CASE

CROSSING_KINDS = {6: TAP_READ, 7: TAP_WRITE, 8: ROT_READ, 9: CFG_WRITE}


def run(model, stimulus, ops=()):
    """Step through the stimulus, applying host operations at their cycles.

    ops holds (cycle, kind, partition, local_bin, data) with the case file
    kinds (1 tap write, 2 config write, 4 tap read, and 6 to 9 for a command
    that the next core reset meets). A tap read returns the word at its
    cycle in the result list. A command met by a reset leaves its result in
    model.results.
    """
    pending = sorted(ops, key=lambda op: op[0])
    reads = []
    for inputs in stimulus:
        while pending and pending[0][0] == model.cycle:
            cycle, kind, partition, local_bin, data = pending.pop(0)
            if kind == 1:
                model.write_tap(partition, local_bin, data)
            elif kind == 2:
                model.write_config(data)
            elif kind == 4:
                reads.append(model.read_tap(partition, local_bin))
            elif kind in CROSSING_KINDS:
                model.post_command(CROSSING_KINDS[kind], partition, local_bin, data)
            else:
                raise ModelError(f"unknown operation kind {kind}")
        model.step(inputs)
    if pending:
        raise ModelError("operations past the end of the stimulus")
    if model.command is not None or model.deferred is not None:
        raise ModelError("a command still in flight at the end of the stimulus")
    lines = sorted(model.lines, key=lambda line: line.out_cycle)
    for before, after in zip(lines, lines[1:]):
        if before.out_cycle == after.out_cycle:
            raise ModelError(f"two output lines in cycle {after.out_cycle}")
    return lines, reads
