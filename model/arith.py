import numpy as np

# Complex values are (I, Q) pairs. Every helper takes Python ints or numpy
# int64 arrays, so the cycle model and the block pipeline share one definition.


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rnds(value, shift):
    if isinstance(value, np.ndarray):
        return np.where(value >= 0, rnd(value, shift), -rnd(-value, shift))
    return rnd(value, shift) if value >= 0 else -rnd(-value, shift)


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmulc(a, b):
    """a times conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def crnds(a, shift):
    return (rnds(a[0], shift), rnds(a[1], shift))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def cshr(a, shift):
    return (a[0] >> shift, a[1] >> shift)


# DATAPATH
# Matrices and tap words are 4-tuples of complex values in the order
# xx, xy, yx, yy. Bins and errors are 2-tuples (x, y).

def equalize(taps, bin_value):
    x, y = bin_value
    return (cadd(cmul(taps[0], x), cmul(taps[1], y)),
            cadd(cmul(taps[2], x), cmul(taps[3], y)))


def fold(z_early, z_late):
    return tuple(csat(crnd(cadd(z_early[i], z_late[i]), 10), 16) for i in range(2))


def rotate(matrix, zpre):
    out_x = cadd(cmul(matrix[0], zpre[0]), cmul(matrix[1], zpre[1]))
    out_y = cadd(cmul(matrix[2], zpre[0]), cmul(matrix[3], zpre[1]))
    return (csat(crnd(out_x, 9), 10), csat(crnd(out_y, 9), 10))


def back_rotate(matrix, error):
    return (cadd(cmulc(error[0], matrix[0]), cmulc(error[1], matrix[2])),
            cadd(cmulc(error[0], matrix[1]), cmulc(error[1], matrix[3])))


def update_taps(taps, error_w, bin_value, tap_shift):
    new = []
    for i in range(2):
        for j in range(2):
            step = crnds(cmulc(error_w[i], bin_value[j]), tap_shift)
            w = taps[2 * i + j]
            new.append(csat((w[0] - step[0], w[1] - step[1]), 16))
    return tuple(new)


def gradient_terms(error, zpre):
    return tuple(cmulc(error[i], zpre[j]) for i in range(2) for j in range(2))


def finish_gradient(sums):
    return tuple(csat(crnd(s, 11), 16) for s in sums)


def update_state(state, gradient_sum, rot_shift):
    new = []
    for s, g in zip(state, gradient_sum):
        step = crnds(g, rot_shift)
        new.append(csat((s[0] - step[0], s[1] - step[1]), 16))
    return tuple(new)


def matrix_of(state):
    return tuple(cshr(s, 8) for s in state)


# CONSTANTS

HALF = 0x2000
ONE_STATE = 0x4000
INITIAL_TAPS = ((HALF, 0), (0, 0), (0, 0), (HALF, 0))
IDENTITY_STATE = ((ONE_STATE, 0), (0, 0), (0, 0), (ONE_STATE, 0))
CONFIG_DEFAULT = 0x0CC0


def config_fields(config):
    return {
        "tap_adapt_en": config & 1,
        "rot_adapt_en": (config >> 1) & 1,
        "tap_shift": (config >> 4) & 0xF,
        "rot_shift": (config >> 8) & 0xF,
    }


def make_config(tap_adapt_en=0, rot_adapt_en=0, tap_shift=12, rot_shift=12):
    return (tap_adapt_en & 1) | ((rot_adapt_en & 1) << 1) | ((tap_shift & 0xF) << 4) | ((rot_shift & 0xF) << 8)


# WORD PACKING

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_fields(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * index)
    return word


def unpack_fields(word, bits, count):
    return [to_signed(word >> (bits * index), bits) for index in range(count)]


def pack_bin(bin_value):
    (xi, xq), (yi, yq) = bin_value
    return pack_fields((xi, xq, yi, yq), 8)


def unpack_bin(word):
    xi, xq, yi, yq = unpack_fields(word, 8, 4)
    return ((xi, xq), (yi, yq))


def pack_error(error):
    (xi, xq), (yi, yq) = error
    return pack_fields((xi, xq, yi, yq), 4)


def unpack_error(word):
    xi, xq, yi, yq = unpack_fields(word, 4, 4)
    return ((xi, xq), (yi, yq))


def pack_folded(folded):
    (xi, xq), (yi, yq) = folded
    return pack_fields((xi, xq, yi, yq), 10)


def unpack_folded(word):
    xi, xq, yi, yq = unpack_fields(word, 10, 4)
    return ((xi, xq), (yi, yq))


def pack_quad(quad, bits=16):
    """tap word, matrix state or gradient: xx, xy, yx, yy with I below Q"""
    return pack_fields([part for value in quad for part in value], bits)


def unpack_quad(word, bits=16):
    parts = unpack_fields(word, bits, 8)
    return tuple((parts[2 * i], parts[2 * i + 1]) for i in range(4))


def pack_matrix(matrix):
    return pack_quad(matrix, 8)
