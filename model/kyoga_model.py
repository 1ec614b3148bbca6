# ----------------------------------------------------------------------------
# kyoga_model.py
# Frame-level bit-exact and float beamformer models
# ----------------------------------------------------------------------------

from collections import Counter, deque
from dataclasses import dataclass

import numpy as np

import datapath
from farrow_design import DEFAULT_TAPS, ORDER, centre_offset, quantized_coefficients

ANTENNAS = 4
AIRCRAFT = 4
DEPTH    = 64
STREAMS  = 2    # I, Q


@dataclass(frozen=True)
class Pair:
    delay:    int = 0    # memory delay in frames, 0..63
    nu:       int = 0    # Q1.15, nu = 2 mu
    weight_i: int = 0    # Q1.15
    weight_q: int = 0    # Q1.15

    def __post_init__(self):
        if not 0 <= self.delay < DEPTH:
            raise ValueError(f"delay {self.delay} outside 0..{DEPTH - 1}")
        for value in (self.nu, self.weight_i, self.weight_q):
            if not -32768 <= value <= 32767:
                raise ValueError(f"{value} does not fit 16 bits")

    @property
    def mu(self):
        return self.nu / 65536.0

    @property
    def weight(self):
        return complex(self.weight_i, self.weight_q) / 32768.0


# ----------------------------------------------------------------------------
# Bit-exact model
# ----------------------------------------------------------------------------

class KyogaModel:
    """One frame per step: one complex sample per antenna in, four sums out.

    The word written in frame F is read in frame F + delay, and the derotator
    uses phase P(F) before the NCO advances. Calls between two steps act from
    the next frame. History and delay memory start at zero, and valid follows
    the specification's rules, so only valid sums compare with the RTL.
    """

    def __init__(self, taps=DEFAULT_TAPS, coefficients=None, table=None, enable=0xF):
        if coefficients is None:
            coefficients = quantized_coefficients(taps)
        self.coefficients = coefficients
        self.taps = len(self.coefficients[0])
        self.table = list(datapath.derotator_table() if table is None else table)
        self.pairs = [[Pair() for _ in range(ANTENNAS)] for _ in range(AIRCRAFT)]
        self.frequency = [0] * AIRCRAFT
        self.phase = [0] * AIRCRAFT
        self.history = [[deque([0] * self.taps, maxlen=self.taps) for _ in range(STREAMS)]
                        for _ in range(ANTENNAS)]
        zero_word = (0,) * (ORDER + 1)
        self.memory = [[(zero_word, zero_word)] * DEPTH for _ in range(ANTENNAS)]
        self.frame = 0
        self.good_frames = 0
        self.enabled = [False] * AIRCRAFT
        self.fresh_pairs = [[False] * ANTENNAS for _ in range(AIRCRAFT)]
        self.fresh_frequency = [False] * AIRCRAFT
        self.valid = [False] * AIRCRAFT
        self.events = Counter()
        self.set_enable(enable)

    @property
    def centre(self):
        return centre_offset(self.taps)

    @property
    def settle_frames(self):
        return DEPTH - 1 + self.taps

    def set_pair(self, aircraft, antenna, delay, nu, weight_i, weight_q):
        self.pairs[aircraft][antenna] = Pair(delay, nu, weight_i, weight_q)
        self.fresh_pairs[aircraft][antenna] = True

    def set_frequency(self, aircraft, frequency):
        self.frequency[aircraft] = datapath.to_unsigned(frequency, datapath.PHASE_BITS)
        self.fresh_frequency[aircraft] = True

    def set_enable(self, mask):
        """An enable zeroes the NCO phase and waits for fresh coefficients."""
        for aircraft in range(AIRCRAFT):
            enable = bool(mask >> aircraft & 1)
            if enable and not self.enabled[aircraft]:
                self.phase[aircraft] = 0
                self.fresh_pairs[aircraft] = [False] * ANTENNAS
                self.fresh_frequency[aircraft] = False
            self.enabled[aircraft] = enable

    def restart_good_frames(self):
        """North error, out-of-phase sync or reset of clk_core or clk_div4."""
        self.good_frames = 0

    def store_samples(self, samples):
        """Sub-filter bank and delay memory write of the current frame."""
        write = self.frame % DEPTH
        for antenna, sample in enumerate(samples):
            words = []
            for stream, value in zip(self.history[antenna], sample):
                if not -32768 <= value <= 32767:
                    raise ValueError(f"sample {value} does not fit 16 bits")
                stream.appendleft(value)
                words.append(datapath.subfilter(stream, self.coefficients, self.events))
            self.memory[antenna][write] = tuple(words)

    def accumulate(self, pairs):
        """MAC lane sum of one aircraft over its four pairs in the current frame."""
        acc_i = 0
        acc_q = 0
        for antenna, pair in enumerate(pairs):
            word_i, word_q = self.memory[antenna][(self.frame - pair.delay) % DEPTH]
            y_i = datapath.horner(word_i, pair.nu, self.events)
            y_q = datapath.horner(word_q, pair.nu, self.events)
            product_i, product_q = datapath.weight(y_i, y_q, pair.weight_i, pair.weight_q,
                                                   self.events)
            acc_i = datapath.wrap(acc_i + product_i, datapath.ACCUMULATOR_BITS,
                                  self.events, "accumulator")
            acc_q = datapath.wrap(acc_q + product_q, datapath.ACCUMULATOR_BITS,
                                  self.events, "accumulator")
        return acc_i, acc_q

    def derotate(self, acc, phase):
        entry = self.table[datapath.table_index(phase)]
        return datapath.derotate(acc[0], acc[1], entry, self.events)

    def step(self, samples):
        """samples: ANTENNAS pairs (I, Q) in Q1.15. Returns AIRCRAFT pairs in Q5.15."""
        self.good_frames = min(self.good_frames + 1, self.settle_frames)
        self.store_samples(samples)

        outputs = []
        for aircraft in range(AIRCRAFT):
            acc = self.accumulate(self.pairs[aircraft])
            outputs.append(self.derotate(acc, self.phase[aircraft]))
            self.valid[aircraft] = (self.enabled[aircraft]
                                    and all(self.fresh_pairs[aircraft])
                                    and self.fresh_frequency[aircraft]
                                    and self.good_frames >= self.settle_frames)
            if self.enabled[aircraft]:
                self.phase[aircraft] = datapath.to_unsigned(
                    self.phase[aircraft] + self.frequency[aircraft], datapath.PHASE_BITS)

        self.frame += 1
        return outputs


# ----------------------------------------------------------------------------
# Float reference
# ----------------------------------------------------------------------------

def delay_block(signal, memory_delay, mu, taps=DEFAULT_TAPS, coefficients=None):
    """Delay one periodic block by memory_delay + centre offset + mu samples.

    Without coefficients the ideal fractional-delay response exp(-j omega D)
    is applied on the FFT grid. With float sub-filter coefficients the cubic
    Farrow structure is applied instead, circularly.
    """
    signal = np.asarray(signal, dtype=complex)
    if coefficients is None:
        omega = 2.0 * np.pi * np.fft.fftfreq(signal.size)
        delay = memory_delay + centre_offset(taps) + mu
        return np.fft.ifft(np.fft.fft(signal) * np.exp(-1j * omega * delay))
    output = np.zeros_like(signal)
    for k, row in enumerate(coefficients):
        subfilter = sum(coef * np.roll(signal, memory_delay + r) for r, coef in enumerate(row))
        output += subfilter * mu ** k
    return output


def reference_outputs(samples, pairs, frequencies, frames, taps=DEFAULT_TAPS, coefficients=None):
    """Float sums for frames 0..frames-1 of a periodic input.

    samples is complex with shape (period, ANTENNAS), in full-scale units. The
    delay of a pair is its memory delay plus the centre offset plus mu, and
    the derotation uses the exact NCO phase rather than the table.
    """
    samples = np.asarray(samples, dtype=complex)
    period = samples.shape[0]
    beams = np.zeros((period, AIRCRAFT), dtype=complex)
    for aircraft in range(AIRCRAFT):
        for antenna in range(ANTENNAS):
            pair = pairs[aircraft][antenna]
            delayed = delay_block(samples[:, antenna], pair.delay, pair.mu, taps,
                                  coefficients)
            beams[:, aircraft] += pair.weight * delayed
    frame = np.arange(frames)
    outputs = beams[frame % period]
    for aircraft, frequency in enumerate(frequencies):
        phase = (frame.astype(np.uint64) * np.uint64(frequency)) % np.uint64(1 << 32)
        outputs[:, aircraft] *= np.exp(-2j * np.pi * phase.astype(float) / 2.0 ** 32)
    return outputs
