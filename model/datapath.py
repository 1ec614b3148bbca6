# ----------------------------------------------------------------------------
# datapath.py
# Bit-exact arithmetic of the beamformer datapath
# ----------------------------------------------------------------------------

import math

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
#
# Value ranges, with full-scale input |x| <= 1 and |weight component| <= 1:
#   s_k  <= sum_r |C_k[r]| / 2^15, 1.56 for 10 taps          16 bits, 14 fraction
#   y    <= filter L1 norm over nu, 1.88 for 10 taps, and    16 bits, 14 fraction
#           every Horner partial sum is below 1.67
#   p    <= |y_i w_i| + |y_q w_q| <= 4, reached at            22 bits, 18 fraction
#           y_i = y_q = -2 and w_i = w_q = -1
#   acc  <= 4 antennas x 4 = 16                               24 bits, 18 fraction
#   out  <= |acc| <= 16 sqrt(2) = 22.7, saturated to +-16     20 bits, 15 fraction
# Only the outputs saturate in normal operation. The model counts every other
# saturation or wrap, and the checks require none.

SAMPLE_BITS      = 16    # Q1.15
STORED_BITS      = 16    # Q2.14
NU_BITS          = 16    # Q1.15, nu = 2 mu
WEIGHT_BITS      = 16    # Q1.15
PRODUCT_BITS     = 22    # Q4.18
ACCUMULATOR_BITS = 24    # Q6.18
OUTPUT_BITS      = 20    # Q5.15
PHASE_BITS       = 32
TABLE_SIZE       = 256

SUBFILTER_SHIFT = 16
HORNER_SHIFT    = 15
WEIGHT_SHIFT    = 11
DEROTATOR_SHIFT = 18


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    """Add half an LSB, then shift right arithmetically (round half up)."""
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits, events=None, site=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if low <= value <= high:
        return value
    if events is not None:
        events[site] += 1
    return high if value > high else low


def wrap(value, bits, events=None, site=None):
    """Two's complement wrap of a plain adder, counted when it happens."""
    wrapped = to_signed(value, bits)
    if events is not None and wrapped != value:
        events[site] += 1
    return wrapped


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def split_sample(word):
    """smp_data word to (I, Q), I in bits 31:16."""
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_sample(sample_i, sample_q):
    return (to_unsigned(sample_i, 16) << 16) | to_unsigned(sample_q, 16)


def pack_word(stored):
    """Delay-memory word {s_3, s_2, s_1, s_0}, s_0 in bits 15:0."""
    word = 0
    for k, value in enumerate(stored):
        word |= to_unsigned(value, STORED_BITS) << (STORED_BITS * k)
    return word


def unpack_word(word):
    return tuple(to_signed(word >> (STORED_BITS * k), STORED_BITS) for k in range(4))


# ----------------------------------------------------------------------------
# Sub-filter bank
# ----------------------------------------------------------------------------

def subfilter(history, coefficients, events=None):
    """Stored outputs s_0..s_3 (Q2.14) of one real stream, history[r] = x[n - r]."""
    stored = []
    for k, row in enumerate(coefficients):
        total = sum(sample * coef for sample, coef in zip(history, row))
        stored.append(saturate(round_shift(total, SUBFILTER_SHIFT), STORED_BITS,
                               events, f"subfilter{k}"))
    return tuple(stored)


# ----------------------------------------------------------------------------
# MAC lane
# ----------------------------------------------------------------------------

def horner(stored, nu, events=None):
    """Cubic in nu, y = ((s_3 nu + s_2) nu + s_1) nu + s_0 (Q2.14)."""
    partial = stored[3]
    for k in (2, 1, 0):
        partial = saturate(round_shift(partial * nu, HORNER_SHIFT) + stored[k],
                           STORED_BITS, events, f"horner{k}")
    return partial


def weight(y_i, y_q, weight_i, weight_q, events=None):
    """Complex weight product p (Q4.18)."""
    product_i = round_shift(y_i * weight_i - y_q * weight_q, WEIGHT_SHIFT)
    product_q = round_shift(y_i * weight_q + y_q * weight_i, WEIGHT_SHIFT)
    return (wrap(product_i, PRODUCT_BITS, events, "product"),
            wrap(product_q, PRODUCT_BITS, events, "product"))


# ----------------------------------------------------------------------------
# Derotator
# ----------------------------------------------------------------------------

def table_entry(index):
    """cos in bits 31:16, sin in 15:0, Q1.15 with 1.0 saturated to 32767."""
    angle = 2.0 * math.pi * index / TABLE_SIZE
    cosine = saturate(math.floor(math.cos(angle) * 32768 + 0.5), 16)
    sine = saturate(math.floor(math.sin(angle) * 32768 + 0.5), 16)
    return join_sample(cosine, sine)


def derotator_table():
    return [table_entry(index) for index in range(TABLE_SIZE)]


def table_index(phase):
    return phase >> (PHASE_BITS - 8)


def derotate(acc_i, acc_q, entry, events=None):
    """acc times (cos - j sin), rounded and saturated to Q4.15."""
    cosine, sine = split_sample(entry)
    out_i = round_shift(acc_i * cosine + acc_q * sine, DEROTATOR_SHIFT)
    out_q = round_shift(acc_q * cosine - acc_i * sine, DEROTATOR_SHIFT)
    return (saturate(out_i, OUTPUT_BITS, events, "output"),
            saturate(out_q, OUTPUT_BITS, events, "output"))
