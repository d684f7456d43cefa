import numpy as np

import arith
from tracker import PAIRS


def split(values):
    """complex array to an (I, Q) pair of int64 arrays"""
    return (np.asarray(values.real, dtype=np.int64), np.asarray(values.imag, dtype=np.int64))


def join(value):
    return value[0] + 1j * value[1]


class BlockPipeline:
    """The tracker one block at a time, indexed by folded bin k = P p + q.

    Arithmetic is that of the cycle model. A new matrix is used from the
    next block on, which the cycle model does only when that block starts
    at least 8 cycles after its error block ends, so this serves algorithm
    studies, not the case files.
    """

    def __init__(self, partitions=8):
        self.partitions = partitions
        self.folded_bins = PAIRS * partitions
        self.config = arith.CONFIG_DEFAULT
        self.state = arith.IDENTITY_STATE
        size = self.folded_bins
        self.taps = [tuple((np.full(size, w[0], dtype=np.int64), np.full(size, w[1], dtype=np.int64))
                           for w in arith.INITIAL_TAPS) for _ in range(2)]
        self.history = {}
        self.block = 0

    def set_state(self, state):
        self.state = tuple(state)

    def process(self, early, late):
        """Equalize one block. early and late are ((xI, xQ), (yI, yQ)) arrays
        of bins k and k + N/2. Returns Zpre and the folded bins."""
        z_early = arith.equalize(self.taps[0], early)
        z_late = arith.equalize(self.taps[1], late)
        zpre = arith.fold(z_early, z_late)
        folded = arith.rotate(arith.matrix_of(self.state), zpre)
        self.history[self.block] = (early, late, zpre)
        self.history.pop(self.block - 3, None)
        self.block += 1
        return zpre, folded

    def adapt(self, block, errors):
        """Apply the error block ((e_xI, e_xQ), (e_yI, e_yQ)) of an earlier block."""
        fields = arith.config_fields(self.config)
        early, late, zpre = self.history[block]
        if fields["tap_adapt_en"]:
            error_w = arith.back_rotate(arith.matrix_of(self.state), errors)
            self.taps[0] = arith.update_taps(self.taps[0], error_w, early, fields["tap_shift"])
            self.taps[1] = arith.update_taps(self.taps[1], error_w, late, fields["tap_shift"])

        # partition q holds every folded bin k with k mod P = q
        terms = arith.gradient_terms(errors, zpre)
        sums = [tuple(part.reshape(PAIRS, self.partitions).sum(axis=0) for part in term) for term in terms]
        gradients = arith.finish_gradient(sums)
        if fields["rot_adapt_en"]:
            total = [(int(g[0].sum()), int(g[1].sum())) for g in gradients]
            self.state = arith.update_state(self.state, total, fields["rot_shift"])
        return gradients
