#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py
# Self-checks of the reference model
# ----------------------------------------------------------------------------

import math
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

import numpy as np

import datapath
import steering
from farrow_design import (DEFAULT_TAPS, centre_offset, design, design_error, dequantize,
                           quantize, quantized_coefficients, response)
import frame_model
from frame_model import FrameTimedSlice, extrapolate
from kyoga_model import AIRCRAFT, ANTENNAS, DEPTH, KyogaModel, Pair, reference_outputs

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "dbf_coef_pkg.sv"

FULL_SCALE    = 32767 / 32768
OUTPUT_LSB    = 2.0 ** -15
NU_MINUS_HALF = -32768     # mu = -0.5
NU_PLUS_HALF  = 32767      # mu = +0.5 less one LSB, the largest code

# Rounding bound of the bit-exact path against float arithmetic with the same
# coefficients, in output LSB: 7 roundings in each Horner result, both weight
# components, four antennas, and the derotator table and output rounding.
ROUNDING_LSB = 4 * 2 * 7 + 8

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def quantize_sample(value):
    return (max(-32768, min(32767, math.floor(value.real * 32768 + 0.5))),
            max(-32768, min(32767, math.floor(value.imag * 32768 + 0.5))))


def run_block(model, samples, frames):
    """Feed a periodic block, return the outputs as complex full-scale values."""
    outputs = np.zeros((frames, AIRCRAFT), dtype=complex)
    codes = [[quantize_sample(value) for value in row] for row in samples]
    for frame in range(frames):
        for aircraft, (out_i, out_q) in enumerate(model.step(codes[frame % len(codes)])):
            outputs[frame, aircraft] = complex(out_i, out_q) * OUTPUT_LSB
    return outputs


def tone(frequency, amplitude, period, phase=0.0):
    return amplitude * np.exp(1j * (2 * np.pi * frequency * np.arange(period) + phase))


def worst_relative_error(model, samples, frames, settle):
    """Worst error against the ideal delay, relative to the summed amplitudes."""
    actual = run_block(model, samples, frames)
    ideal = reference_outputs(samples, model.pairs, model.frequency, frames, model.taps)
    scale = np.array([sum(abs(pair.weight) for pair in row) for row in model.pairs])
    scale = scale * np.abs(samples).max()
    error = np.abs(actual[settle:] - ideal[settle:]).max(axis=0)
    return error, scale


# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

@check
def package_matches_design():
    text = PACKAGE.read_text()
    taps = int(re.search(r"localparam int TAPS = (\d+);", text).group(1))
    body = text[text.index("SUBFILTER_WORDS = {"):text.index("};")]
    values = [int(sign + digits) for sign, digits in re.findall(r"(-?)16'sd(\d+)", body)]
    expected = quantized_coefficients(taps)
    packed = [value for k in range(3, -1, -1) for value in expected[k][::-1]]
    assert values == packed, "rtl/dbf_coef_pkg.sv differs from the design, rerun gen_rtl_coef.py"


@check
def coefficients_fit():
    coefficients = design(DEFAULT_TAPS)
    scale = 2.0 ** (15 - np.arange(4))
    raw = np.floor(coefficients * scale[:, None] + 0.5)
    over = [(k, r) for k, r in zip(*np.nonzero((raw > 32767) | (raw < -32768)))]
    assert over == [(0, centre_offset(DEFAULT_TAPS))], f"coefficients out of range at {over}"


@check
def design_error_within_plan():
    float_error, _ = design_error(design(DEFAULT_TAPS))
    quant_error, _ = design_error(dequantize(quantize(design(DEFAULT_TAPS))))
    print(f"    design error {float_error:.2f} dB, quantized {quant_error:.2f} dB")
    # The specification states -36.8 dB for TAPS = 8, the length chosen by
    # the size rule; the plan's 10 taps gave -40.1 dB.
    assert quant_error < -36.8, f"design error {quant_error:.2f} dB above -36.8 dB"


# ----------------------------------------------------------------------------
# Derotator table
# ----------------------------------------------------------------------------

@check
def derotator_table_corners():
    table = datapath.derotator_table()
    assert len(table) == 256
    assert datapath.split_sample(table[0]) == (32767, 0)
    assert datapath.split_sample(table[64]) == (0, 32767)
    assert datapath.split_sample(table[128]) == (-32768, 0)
    assert datapath.split_sample(table[192]) == (0, -32768)
    assert datapath.split_sample(table[32]) == (23170, 23170)


@check
def output_saturates_at_20_bits():
    events = Counter()
    largest = 4 * 1048560
    entry = datapath.derotator_table()[224]    # -45 degrees, rotates by +45
    out_i, out_q = datapath.derotate(largest, largest, entry, events)
    assert (out_i, out_q) == (0, (1 << 19) - 1), (out_i, out_q)
    assert events["output"] == 1


@check
def product_and_accumulator_never_wrap():
    extremes = (-32768, 32767)
    largest = 0
    for y_i in extremes:
        for y_q in extremes:
            for w_i in extremes:
                for w_q in extremes:
                    largest = max(largest, *map(abs, datapath.weight(y_i, y_q, w_i, w_q)))
    # y = -2 and w = -1 on both terms of p_q reach exactly 4.0
    assert largest == 1 << 20, largest
    assert 4 * largest < 1 << (datapath.ACCUMULATOR_BITS - 1)


# ----------------------------------------------------------------------------
# Impulses
# ----------------------------------------------------------------------------

def impulse_response(delay, nu, amplitude, frames):
    model = KyogaModel()
    weights = [(32767, 0), (-20000, 12000), (0, -32768), (23170, -23170)]
    for aircraft in range(AIRCRAFT):
        for antenna in range(ANTENNAS):
            weight_i, weight_q = weights[(aircraft + antenna) % 4] if antenna == 1 else (0, 0)
            model.set_pair(aircraft, antenna, delay, nu, weight_i, weight_q)
    silent = [(0, 0)] * ANTENNAS
    outputs = []
    for frame in range(frames):
        samples = list(silent)
        if frame == 0:
            samples[1] = amplitude
        outputs.append(model.step(samples))
    return model, outputs


def expected_centre_output(amplitude, pair):
    """Hand evaluation of the single centre-tap term, nu = 0."""
    y_i = (amplitude[0] * 32767 + (1 << 15)) >> 16
    y_q = (amplitude[1] * 32767 + (1 << 15)) >> 16
    p_i = (y_i * pair.weight_i - y_q * pair.weight_q + (1 << 10)) >> 11
    p_q = (y_i * pair.weight_q + y_q * pair.weight_i + (1 << 10)) >> 11
    out_i = (p_i * 32767 + (1 << 17)) >> 18
    out_q = (p_q * 32767 + (1 << 17)) >> 18
    return out_i, out_q


@check
def impulse_through_centre_tap():
    centre = centre_offset(DEFAULT_TAPS)
    for delay in (0, DEPTH - 1):
        for amplitude in ((20000, -12346), (-32768, 32766), (1, -1)):
            model, outputs = impulse_response(delay, 0, amplitude, centre + delay + 4)
            for frame, row in enumerate(outputs):
                for aircraft, output in enumerate(row):
                    pair = model.pairs[aircraft][1]
                    if frame == centre + delay:
                        assert output == expected_centre_output(amplitude, pair), (frame, output)
                    else:
                        assert output == (0, 0), (delay, frame, aircraft, output)


@check
def impulse_equals_input_times_weight():
    # The centre tap and the table's cos(0) are both 1 - 2^-15, and y is
    # rounded to 14 fraction bits, so up to 4 LSB separate the result from
    # the exact product.
    centre = centre_offset(DEFAULT_TAPS)
    rng = np.random.default_rng(3)
    for _ in range(20):
        amplitude = tuple(int(value) for value in rng.integers(-32768, 32768, 2))
        model, outputs = impulse_response(0, 0, amplitude, centre + 1)
        for aircraft in range(AIRCRAFT):
            pair = model.pairs[aircraft][1]
            exact = complex(*amplitude) / 32768 * pair.weight / OUTPUT_LSB
            output = complex(*outputs[centre][aircraft])
            assert abs(output.real - exact.real) <= 4 and abs(output.imag - exact.imag) <= 4, \
                (amplitude, output, exact)


@check
def impulse_at_half_sample():
    codes = quantized_coefficients(DEFAULT_TAPS)
    for nu in (NU_MINUS_HALF, NU_PLUS_HALF):
        for delay in (0, DEPTH - 1):
            model, outputs = impulse_response(delay, nu, (16384, 0), DEFAULT_TAPS + delay + 1)
            # aircraft 3 has weight 32767 on antenna 1
            measured = np.array([row[3][0] for row in outputs[delay:delay + DEFAULT_TAPS]])
            mu = nu / 65536
            taps = sum(np.array(row) * mu ** k for k, row in enumerate(dequantize(codes)))
            expected = 16384 / 32768 * taps / OUTPUT_LSB * 32767 / 32768
            assert np.abs(measured - expected).max() <= 4, (measured, expected)
            assert all(row[3] == (0, 0) for row in outputs[:delay])


# ----------------------------------------------------------------------------
# Overflow cases
# ----------------------------------------------------------------------------

def horner_partials(stored, nu):
    partial = stored[3]
    partials = []
    for k in (2, 1, 0):
        partial = datapath.round_shift(partial * nu, 15) + stored[k]
        partials.append(partial)
    return partials


def sign_sequence(taps_vector):
    return [32767 if value >= 0 else -32768 for value in reversed(taps_vector)]


@check
def worst_case_sign_sequences():
    codes = np.array(quantized_coefficients(DEFAULT_TAPS), dtype=float)
    peaks = {}
    for nu in (NU_MINUS_HALF, NU_PLUS_HALF, -20000, 20000):
        partial = codes[3].copy()
        targets = [("s3", codes[3])]
        targets += [(f"s{k}", codes[k]) for k in (2, 1, 0)]
        for k in (2, 1, 0):
            partial = partial * nu / 32768 + codes[k]
            targets.append((f"t{k}", partial.copy()))
        for name, vector in targets:
            for polarity in (1, -1):
                model = KyogaModel()
                for aircraft in range(AIRCRAFT):
                    for antenna in range(ANTENNAS):
                        model.set_pair(aircraft, antenna, 0, nu, 32767, 0)
                sequence = sign_sequence(polarity * vector)
                for value in sequence:
                    model.step([(value, value)] * ANTENNAS)
                stored = model.memory[0][(model.frame - 1) % DEPTH][0]
                values = dict(zip(("s0", "s1", "s2", "s3", "t2", "t1", "t0"),
                                  list(stored) + horner_partials(stored, nu)))
                peaks[name] = max(peaks.get(name, 0), abs(values[name]) / 16384)
                assert not model.events, (name, nu, dict(model.events))
    print("    peak |value| " + " ".join(f"{name} {value:.3f}" for name, value in sorted(peaks.items())))
    assert max(peaks.values()) < 2.0


def tone_case(amplitude, frequency, nu_values):
    period = 200
    settle = DEPTH + DEFAULT_TAPS
    model = KyogaModel()
    samples = np.stack([tone(frequency, amplitude, period, 0.7 * m) for m in range(ANTENNAS)], 1)
    delays = (0, 5, 17, 63)
    for aircraft in range(AIRCRAFT):
        for antenna in range(ANTENNAS):
            nu = nu_values[(aircraft + antenna) % len(nu_values)]
            angle = 2 * np.pi * (aircraft * antenna) / 7
            weight = (min(32767, round(32768 * np.cos(angle))), min(32767, round(32768 * np.sin(angle))))
            model.set_pair(aircraft, antenna, delays[(aircraft + 3 * antenna) % 4], nu, *weight)
    error, scale = worst_relative_error(model, samples, period + settle, settle)
    return model, error, scale


@check
def tones_at_band_edge():
    design_dB, _ = design_error(dequantize(quantize(design(DEFAULT_TAPS))))
    allowed = 10 ** (design_dB / 20)
    for amplitude in (FULL_SCALE, 0.5):
        for frequency in (0.35, -0.35):
            for nu_values in ((NU_MINUS_HALF,), (NU_PLUS_HALF,), (NU_MINUS_HALF, NU_PLUS_HALF, 0, 9000)):
                model, error, scale = tone_case(amplitude, frequency, nu_values)
                relative = error / scale
                limit = allowed + ROUNDING_LSB * OUTPUT_LSB / scale
                print(f"    amplitude {amplitude:.3f} f {frequency:+.2f} nu {nu_values}:"
                      f" worst {20 * np.log10(relative.max()):.2f} dB")
                assert not model.events, dict(model.events)
                assert np.all(relative <= limit), (relative, limit)


@check
def rounding_against_float_farrow():
    period = 200
    settle = DEPTH + DEFAULT_TAPS
    rng = np.random.default_rng(7)
    model = KyogaModel()
    for aircraft in range(AIRCRAFT):
        for antenna in range(ANTENNAS):
            model.set_pair(aircraft, antenna, int(rng.integers(0, DEPTH)),
                           int(rng.integers(-32768, 32768)), int(rng.integers(-23000, 23000)),
                           int(rng.integers(-23000, 23000)))
    spectrum = np.zeros((period, ANTENNAS), dtype=complex)
    spectrum[rng.integers(0, period, 24), rng.integers(0, ANTENNAS, 24)] = 1.0
    samples = np.fft.ifft(spectrum, axis=0)
    samples *= 0.45 / np.abs(samples).max()
    actual = run_block(model, samples, period + settle)
    # The float path sees the Q1.15 input and the quantized coefficients.
    quantized = np.array([[complex(*quantize_sample(value)) / 32768 for value in row] for row in samples])
    floating = reference_outputs(quantized, model.pairs, model.frequency, period + settle,
                                 model.taps, dequantize(model.coefficients))
    worst = np.abs(actual[settle:] - floating[settle:]).max() / OUTPUT_LSB
    print(f"    worst rounding error {worst:.1f} LSB against a bound of {ROUNDING_LSB}")
    assert worst <= ROUNDING_LSB
    assert not model.events


@check
def doppler_derotation():
    period = 400
    settle = DEPTH + DEFAULT_TAPS
    model = KyogaModel()
    samples = np.stack([tone(0.1, 0.9, period, m) for m in range(ANTENNAS)], 1)
    frequencies = (0, 0x01000000, 0x9E3779B9, 0xFFF00000)
    for aircraft in range(AIRCRAFT):
        model.set_frequency(aircraft, frequencies[aircraft])
        for antenna in range(ANTENNAS):
            model.set_pair(aircraft, antenna, antenna, 0, 16384, 0)
    error, scale = worst_relative_error(model, samples, period + settle, settle)
    # Phase truncation to the table's 8 bits rotates by up to 2 pi / 256.
    truncation = 2 * math.sin(math.pi / 256)
    design_dB, _ = design_error(dequantize(quantize(design(DEFAULT_TAPS))))
    limit = truncation + 10 ** (design_dB / 20) + ROUNDING_LSB * OUTPUT_LSB / scale
    print("    worst relative error " + " ".join(f"{20 * np.log10(value):.1f}" for value in error / scale) + " dB")
    assert np.all(error / scale <= limit)
    assert error[1] / scale[1] < 10 ** (design_dB / 20) + ROUNDING_LSB * OUTPUT_LSB / scale[1]


@check
def nco_phase_sequence():
    model = KyogaModel()
    model.set_frequency(2, 0x40000000)
    model.set_pair(2, 0, 0, 0, 32767, 0)
    centre = centre_offset(DEFAULT_TAPS)
    outputs = [model.step([(16384, 0)] + [(0, 0)] * 3)[2] for _ in range(centre + 8)]
    # P(F) = F * 2^30 steps the table by 64 entries, a quarter turn per frame.
    for frame in range(centre, len(outputs)):
        expected = 0.5 * (-1j) ** frame / OUTPUT_LSB
        output = complex(*outputs[frame])
        assert abs(output - expected) <= 2, (frame, output, expected)


@check
def valid_rules():
    settle = 63 + DEFAULT_TAPS
    model = KyogaModel(enable=0b0011)
    for antenna in range(ANTENNAS):
        model.set_pair(0, antenna, 0, 0, 16384, 0)
        model.set_pair(1, antenna, 0, 0, 16384, 0)
    model.set_frequency(0, 0x01000000)
    history = []
    for _ in range(settle + 2):
        model.step([(100, 0)] * ANTENNAS)
        history.append(list(model.valid))
    assert all(row == [False] * 4 for row in history[:settle - 1])
    assert history[settle - 1] == [True, False, False, False]

    # re-enable: phase zero, invalid until all five words are written again
    model.set_enable(0b0010)
    model.set_enable(0b0011)
    assert model.phase[0] == 0
    model.step([(100, 0)] * ANTENNAS)
    assert not model.valid[0]
    for antenna in range(ANTENNAS):
        model.set_pair(0, antenna, 0, 0, 16384, 0)
    model.set_frequency(0, 0x01000000)
    model.step([(100, 0)] * ANTENNAS)
    assert model.valid[0]

    model.restart_good_frames()
    for _ in range(settle - 1):
        model.step([(100, 0)] * ANTENNAS)
        assert not model.valid[0]
    model.step([(100, 0)] * ANTENNAS)
    assert model.valid[0]


# ----------------------------------------------------------------------------
# Steering engine
# ----------------------------------------------------------------------------

@check
def delay_split_and_clamp():
    cases = {
        (1 << 15) - 1:        (0, 32767, False),
        1 << 15:              (1, -32768, False),
        -(1 << 15):           (0, -32768, False),
        -(1 << 15) - 1:       (0, -32768, True),
        63 * 65536 + 32767:   (63, 32767, False),
        63 * 65536 + 32768:   (63, 32767, True),
        5 * 65536 - 12345:    (5, -12345, False),
    }
    for delay, expected in cases.items():
        assert steering.split_delay(delay) == expected, (delay, steering.split_delay(delay))


@check
def sine_interpolation():
    table = steering.sine_table()
    worst = max(abs(steering.interpolated_sine(table[direction >> 8], direction)
                    - math.sin(steering.direction_angle(direction)) * 32768)
                for direction in range(65536))
    print(f"    worst interpolated sine error {worst:.2f} LSB")
    assert worst <= 2.5


@check
def slew_lands_on_target():
    for exponent in (0, 1, 4, 15):
        for start, target in ((0x1234, 0xF000), (0xF000, 0x1234), (0x8000, 0x8001)):
            track = steering.Track(direction=start, doppler=0x00100000)
            track.queue.append(steering.Waypoint(target, 0xFFF00000, exponent))
            steering.slew(track)
            if exponent == 0:
                # k = 0 lands in the update that takes the waypoint
                assert (track.direction, track.doppler, track.steps) == (target, 0xFFF00000, 0)
                continue
            assert track.direction == start and track.steps == 1 << exponent
            for _ in range(1 << exponent):
                steering.slew(track)
            assert (track.direction, track.doppler, track.steps) == (target, 0xFFF00000, 0)


def slew_path(start, target, exponent):
    """(direction, signed Doppler) after each update of one slew."""
    track = steering.Track(direction=start[0],
                           doppler=datapath.to_unsigned(start[1], steering.DOPPLER_BITS))
    track.queue.append(steering.Waypoint(
        target[0], datapath.to_unsigned(target[1], steering.DOPPLER_BITS), exponent))
    path = []
    for _ in range((1 << exponent) + 1):
        steering.slew(track)
        path.append((track.direction, datapath.to_signed(track.doppler, steering.DOPPLER_BITS)))
    return path


@check
def slew_rounds_toward_zero():
    directions = [direction for direction, _ in slew_path((1, 0), (0, 0), 4)]
    assert directions == [1] * 16 + [0], directions
    dopplers = [doppler for _, doppler in slew_path((0, 5), (0, -5), 3)]
    assert dopplers == [5, 4, 3, 2, 1, 0, -1, -2, -5], dopplers


@check
def slew_stays_between_start_and_target():
    ends = (
        ((0x0000, -(1 << 31)),     (0xFFFF, (1 << 31) - 1)),
        ((0xFFFF, (1 << 31) - 1),  (0x0000, -(1 << 31))),
        ((0x0001, 5),              (0x0000, -5)),
        ((0x8000, -5),             (0x7FFF, 5)),
        ((0x1234, 0x00100000),     (0xF000, -0x00100000)),
    )
    for start, target in ends:
        for exponent in range(16):
            path = slew_path(start, target, exponent)
            assert path[-1] == target, (start, target, exponent, path[-1])
            for position in path:
                for value, low, high in zip(position, start, target):
                    assert min(low, high) <= value <= max(low, high), \
                        (start, target, exponent, position)


@check
def queue_overflow_drops():
    engine = steering.SteeringEngine()
    for index in range(steering.QUEUE_DEPTH + 1):
        engine.push(2, index, 0, index)
    assert len(engine.tracks[2].queue) == steering.QUEUE_DEPTH and engine.queue_overflow
    assert engine.tracks[2].queue[-1].direction == steering.QUEUE_DEPTH - 1


# ----------------------------------------------------------------------------
# Steered 64-element unit
# ----------------------------------------------------------------------------
#
# Sixteen slices of four antennas steer one aircraft. Element e sits at
# (e - 31.5) half wavelengths, with the carrier at 10 times the sample rate,
# and each antenna has its own panel latency, undone by its panel offset.

SLICES      = 16
CARRIER     = 10.0
SPACING     = 1.0 / (2.0 * CARRIER)    # samples per unit sine
BIAS        = 8.0                      # samples
UNIT_PERIOD = 256


def unit_setup():
    rng = np.random.default_rng(11)
    latency = rng.uniform(0.0, 2.0, SLICES * ANTENNAS)
    positions = (np.arange(SLICES * ANTENNAS) - 31.5) * SPACING
    engines = []
    for slice_index in range(SLICES):
        engine = steering.SteeringEngine()
        engine.delay_bias = round(BIAS * 65536)
        engine.sine_table = steering.sine_table()
        for antenna in range(ANTENNAS):
            element = ANTENNAS * slice_index + antenna
            engine.position[antenna] = round(positions[element] * 4096)
            engine.panel_offset[antenna] = round((2.0 - latency[element]) * 65536)
            engine.weight_tables[antenna] = steering.weight_table(positions[element], CARRIER)
        engines.append(engine)
    return engines, positions, latency


def chirp(period):
    # periodic chirp over |f| <= 0.35 fs, peak amplitude 0.5
    frequency = np.fft.fftfreq(period)
    spectrum = np.where(np.abs(frequency) <= 0.35, np.exp(1j * np.pi * 6.0 * frequency ** 2 * period), 0)
    signal = np.fft.ifft(spectrum)
    return 0.5 * signal / np.abs(signal).max()


def element_signals(signal, positions, latency, angle):
    omega = 2.0 * np.pi * np.fft.fftfreq(signal.size)
    arrival = -positions * np.sin(angle)
    spectrum = np.fft.fft(signal)[None, :] * np.exp(-1j * np.outer(arrival + latency, omega))
    carrier_phase = np.exp(-2j * np.pi * CARRIER * arrival)[:, None]
    return np.fft.ifft(spectrum, axis=1) * carrier_phase


def steer_unit(engines, direction):
    pairs = []
    for engine in engines:
        engine.tracks[0] = steering.Track(direction=direction)
        pairs.extend(engine.coefficients(0))
    return pairs


def float_unit_beam(signals, pairs, codes):
    omega = 2.0 * np.pi * np.fft.fftfreq(signals.shape[1])
    coefficients = dequantize(codes)
    beam = np.zeros(signals.shape[1], dtype=complex)
    for signal, pair in zip(signals, pairs):
        farrow = response(coefficients, np.abs(omega), np.array([pair.mu]))[:, 0]
        farrow = np.where(omega < 0, np.conj(farrow), farrow)
        delayed = np.fft.ifft(np.fft.fft(signal) * farrow * np.exp(-1j * omega * pair.delay))
        beam += pair.weight * delayed
    return beam


def ideal_unit_beam(signal):
    omega = 2.0 * np.pi * np.fft.fftfreq(signal.size)
    total = BIAS + 2.0 + centre_offset(DEFAULT_TAPS)
    return SLICES * ANTENNAS * np.fft.ifft(np.fft.fft(signal) * np.exp(-1j * omega * total))


def relative_error_dB(actual, ideal):
    return 20 * np.log10(np.sqrt(np.mean(np.abs(actual - ideal) ** 2) / np.mean(np.abs(ideal) ** 2)))


@check
def steered_unit_all_bins():
    engines, positions, latency = unit_setup()
    codes = quantized_coefficients(DEFAULT_TAPS)
    signal = chirp(UNIT_PERIOD)
    ideal = ideal_unit_beam(signal)
    centre_errors = []
    edge_errors = []
    for index in range(steering.BINS):
        for direction, errors in (((index << 8) + 128, centre_errors), (index << 8, edge_errors)):
            angle = steering.direction_angle(direction)
            signals = element_signals(signal, positions, latency, angle)
            beam = float_unit_beam(signals, steer_unit(engines, direction), codes)
            errors.append(relative_error_dB(beam, ideal))
    design_dB, _ = design_error(dequantize(quantize(design(DEFAULT_TAPS))))
    print(f"    bin centres: worst {max(centre_errors):.1f} dB, median {np.median(centre_errors):.1f} dB;"
          f" bin edges: worst {max(edge_errors):.1f} dB")
    assert not any(engine.delay_clamped for engine in engines)
    assert max(centre_errors) < design_dB


@check
def steered_unit_bit_exact():
    engines, positions, latency = unit_setup()
    signal = chirp(UNIT_PERIOD)
    ideal = ideal_unit_beam(signal)
    codes = quantized_coefficients(DEFAULT_TAPS)
    for direction in (0x2380, 0xC180):
        angle = steering.direction_angle(direction)
        signals = element_signals(signal, positions, latency, angle)
        pairs = steer_unit(engines, direction)
        floating = float_unit_beam(signals, pairs, codes)
        exact = np.zeros(UNIT_PERIOD + DEPTH + DEFAULT_TAPS, dtype=complex)
        for slice_index in range(SLICES):
            model = KyogaModel(enable=1)
            for antenna in range(ANTENNAS):
                pair = pairs[ANTENNAS * slice_index + antenna]
                model.set_pair(0, antenna, pair.delay, pair.nu, pair.weight_i, pair.weight_q)
            block = signals[ANTENNAS * slice_index:ANTENNAS * (slice_index + 1)].T
            exact += run_block(model, block, exact.size)[:, 0]
            assert not model.events
        exact = exact[DEPTH + DEFAULT_TAPS:]
        shift = (DEPTH + DEFAULT_TAPS) % UNIT_PERIOD
        floating = np.roll(floating, -shift)
        worst = np.abs(exact - floating).max() / OUTPUT_LSB
        print(f"    direction {direction:#06x}: bit-exact against float {worst:.1f} LSB,"
              f" against ideal {relative_error_dB(exact, np.roll(ideal, -shift)):.1f} dB")
        assert worst <= SLICES * ROUNDING_LSB


# ----------------------------------------------------------------------------
# Frame-timed control
# ----------------------------------------------------------------------------

HALF_TURN = 1 << 31
SETTLE    = DEPTH - 1 + DEFAULT_TAPS


@check
def frame_comparison_wraps():
    reached = steering.reached
    assert reached(5, 5) and not reached(6, 5) and reached(4, 5)
    assert not reached(0, 0xFFFFFFFF) and reached(0xFFFFFFFF, 0)
    assert reached(5 + HALF_TURN, 5) and not reached(4 + HALF_TURN, 5)
    assert frame_model.late(5 + HALF_TURN, 5) and not frame_model.late(5, 5)
    assert frame_model.late(0xFFFFFFFF, 0) and not frame_model.late(0, 0xFFFFFFFF)


@check
def update_write_table():
    # No write meets a read edge, and the first frame with new pairs is the
    # first whose phase holds the new frequency.
    pairs = [frame_model.first_pair_frame(a) for a in range(AIRCRAFT)]
    frequencies = [frame_model.first_frequency_frame(a) for a in range(AIRCRAFT)]
    assert pairs == [3, 4, 5, 6] and frequencies == [2, 3, 4, 5], (pairs, frequencies)
    assert [f + 1 for f in frequencies] == pairs
    for a in range(AIRCRAFT):
        assert frame_model.frequency_write_edge(a) % 16 != frame_model.frequency_read_edge(a)
        for m in range(ANTENNAS):
            assert (frame_model.pair_write_edge(a, m) - frame_model.pair_read_edge(a, m)) % 16 != 0
        # the phase register holds P_a(N) from 16N + 2a + 17 to 16N + 2a + 33
        assert 2 * a + 17 <= frame_model.CAPTURE_EDGE < 2 * a + 33
    assert frame_model.frequency_write_edge(AIRCRAFT - 1) < frame_model.UPDATE_END_EDGE
    shortest = 16 * (1 << frame_model.EXPONENT_MIN)
    assert frame_model.UPDATE_END_EDGE + 4 <= shortest + frame_model.DUE_EDGE


def loaded_slice(number, engine=None):
    block = FrameTimedSlice(engine=engine)
    block.write_frame_load(number)
    block.div_sync()
    return block


def constant_pairs(block, aircraft):
    for antenna in range(ANTENNAS):
        block.write_pair(aircraft, antenna, Pair(0, 0, 16384, 0))


def idle(block, frames):
    for _ in range(frames):
        block.step([(0, 0)] * ANTENNAS)


@check
def activation_sets_start_phase():
    block = loaded_slice(0xFFFFFFF0)
    constant_pairs(block, 2)
    block.write_frequency(2, 0x12345678)
    start = 0x9E3779B9
    block.write_activation(2, 1, 0xFFFFFFF8, start)
    used = {}
    outputs = {}
    for _ in range(24):
        out = block.step([(8000, 0)] * ANTENNAS)
        used[block.number] = block.phase_used[2]
        outputs[block.number] = out[2]
    assert used[0xFFFFFFF7] is None
    assert used[0xFFFFFFF8] == start
    for frames in range(1, 16):
        number = (0xFFFFFFF8 + frames) % (1 << 32)
        assert used[number] == extrapolate(start, 0x12345678, frames), (number, used[number])
    # the derotated sum of the activation frame uses table entry S[31:24]
    acc = (4 * datapath.weight(8000 >> 1, 0, 16384, 0)[0], 0)
    entry = datapath.derotator_table()[start >> 24]
    assert outputs[0xFFFFFFF8] == datapath.derotate(acc[0], acc[1], entry, Counter())
    assert not any(block.activation_late)


@check
def activation_edges_and_late_flag():
    for aircraft in range(AIRCRAFT):
        for offset, expect_late in ((aircraft + 6, False), (aircraft + 7, True)):
            block = loaded_slice(100)
            idle(block, 1)
            block.write_activation(aircraft, 1, 101, 0x40000000, offset=offset)
            idle(block, 1)
            assert block.enabled[aircraft] != expect_late, (aircraft, offset)
            idle(block, 1)
            assert block.enabled[aircraft]
            assert block.activation_late[aircraft] == expect_late, (aircraft, offset)


@check
def pending_activation_replaced():
    block = loaded_slice(0)
    block.write_activation(1, 1, 20, 111)
    block.write_activation(1, 1, 30, 222, offset=3)
    idle(block, 25)
    assert not block.enabled[1] and block.pending[1] is not None
    idle(block, 10)
    assert block.enabled[1] and not block.activation_late[1]
    # a write that loads at the firing edge lets the old activation fire
    block = loaded_slice(0)
    block.write_activation(0, 1, 3, 5)
    idle(block, 3)
    block.write_activation(0, 0, 9, 0, offset=frame_model.ACTIVATION_EDGE)
    idle(block, 1)
    assert block.enabled[0] and block.pending[0] == (False, 9, 0)


@check
def capture_timing():
    block = loaded_slice(40)
    constant_pairs(block, 0)
    block.write_frequency(0, 0x01000000)
    block.write_activation(0, 1, 41, 0x70000000)
    idle(block, 4)
    # the next frame is 44; its capture may load up to edge 16 x 44 + 23
    block.write_capture(44, offset=16 + 7)
    idle(block, 3)
    assert block.captured_frame == 44 and not block.capture_late
    assert block.captured[0] == extrapolate(0x70000000, 0x01000000, 3)
    # one edge late: it loads at the decision edge 16 x 46 + 24
    block.write_capture(46, offset=8)
    idle(block, 3)
    assert block.captured_frame == 47 and block.capture_late
    assert block.captured[0] == extrapolate(0x70000000, 0x01000000, 6)


def steered_engine():
    engine = steering.SteeringEngine()
    engine.delay_bias = 8 << 16
    engine.sine_table = steering.sine_table()
    for antenna in range(ANTENNAS):
        engine.position[antenna] = (antenna - 1) * 900
        engine.weight_tables[antenna] = steering.weight_table((antenna - 1.5) * 0.05, 10.0)
    return engine


@check
def updates_and_waypoints():
    block = loaded_slice(1000, steered_engine())
    block.write_steering(enable=1, exponent=4)
    block.push(3, 0x4000, 0, 0x02000000, frame=1010)
    block.push(3, 0x6000, 2, 0x03000000, frame=1030)
    directions = {}
    for _ in range(80):
        block.step([(0, 0)] * ANTENNAS)
        directions[block.number] = block.engine.tracks[3].direction
    assert block.updates == [1008, 1024, 1040, 1056, 1072], block.updates
    # k = 0 is taken at the first update at or after its frame and lands there
    assert directions[1023] == 0 and directions[1024] == 0x4000
    # its Doppler is first added after frame 1024 + 5 (read edge 16N + 38)
    log = block.frequency[3]
    first = 16 * (block.tick - 1 - (block.number - 1029)) + 38
    assert log.before(first) == 0x02000000 and log.before(first - 16) == 0
    # k = 2 is taken at 1040 without moving
    assert directions[1040] == 0x4000 and directions[1056] != 0x4000
    assert not any(block.engine.waypoint_late)
    # a push after the due edge of its own update frame is late
    block = loaded_slice(0, steered_engine())
    block.write_steering(enable=1, exponent=3)
    idle(block, 8)
    block.push(1, 0x1234, 0, 7, frame=8, offset=frame_model.DUE_EDGE + 1)
    idle(block, 20)
    assert block.engine.tracks[1].direction == 0x1234 and block.engine.waypoint_late[1]
    block = loaded_slice(0, steered_engine())
    block.write_steering(enable=1, exponent=3)
    idle(block, 8)
    block.push(1, 0x1234, 0, 7, frame=8, offset=frame_model.DUE_EDGE)
    idle(block, 20)
    assert block.engine.tracks[1].direction == 0x1234 and not block.engine.waypoint_late[1]


def run_pair(slices, frames, samples):
    """Step two slices on the same input; valid sums must match bit for bit."""
    valid = [0] * len(slices)
    for frame in range(frames):
        outputs = [block.step(samples[frame % len(samples)]) for block in slices]
        for aircraft in range(AIRCRAFT):
            if all(block.valid[aircraft] for block in slices):
                assert outputs[0][aircraft] == outputs[1][aircraft], (frame, aircraft)
            for index, block in enumerate(slices):
                valid[index] += block.valid[aircraft]
    return valid


def two_slices():
    rng = np.random.default_rng(5)
    samples = [[tuple(int(v) for v in rng.integers(-12000, 12000, 2)) for _ in range(ANTENNAS)]
               for _ in range(97)]
    slices = [loaded_slice(0x7FFFFF00, steered_engine()) for _ in range(2)]
    for block in slices:
        block.write_steering(enable=1, exponent=3)
        for aircraft in (0, 3):
            block.push(aircraft, 0x3000 + 0x2000 * aircraft, 0, 0x00800000 * (aircraft + 1),
                       frame=0x7FFFFF10)
    # the same activation written in different cycles of one frame
    for block, offset in zip(slices, (2, 13)):
        for aircraft in (0, 3):
            block.write_activation(aircraft, 1, 0x7FFFFF20, 0x1000, offset=offset)
    valid = run_pair(slices, SETTLE + 40, samples)
    assert valid[0] == valid[1] > 0, valid
    return slices, samples


def rejoin_phase(healthy, joining, aircraft, samples):
    """Capture on the healthy slice, then activate with the extrapolated phase."""
    capture = healthy.number + 16
    healthy.write_capture(capture)
    run_pair([healthy, joining], 20, samples)
    assert healthy.captured_frame == capture and not healthy.capture_late
    frequency = healthy.frequency[aircraft].before(1 << 62)
    target = joining.number + 12
    start = extrapolate(healthy.captured[aircraft], frequency, target - capture)
    joining.write_activation(aircraft, 1, target, start)


@check
def two_slices_rejoin_after_core_reset():
    slices, samples = two_slices()
    healthy, joining = slices
    joining.soft_reset_core()
    before = run_pair(slices, 30, samples)
    assert before[1] == 0 and before[0] > 0, before
    for aircraft in (0, 3):
        rejoin_phase(healthy, joining, aircraft, samples)
    run_pair(slices, SETTLE + 40, samples)
    tail = run_pair(slices, 20, samples)
    assert tail[0] == tail[1] == 40, tail


@check
def two_slices_rejoin_after_div4_reset():
    slices, samples = two_slices()
    healthy, joining = slices
    joining.soft_reset_div4()
    run_pair(slices, 6, samples)
    update = ((healthy.number + 24) // 8) * 8
    for aircraft in (0, 3):
        track = healthy.engine.tracks[aircraft]
        assert track.steps == 0 and not track.queue
        joining.push(aircraft, track.direction, 0, track.doppler, frame=update)
    run_pair(slices, 40, samples)
    assert not any(joining.engine.waypoint_late)
    for aircraft in (0, 3):
        rejoin_phase(healthy, joining, aircraft, samples)
    run_pair(slices, SETTLE + 40, samples)
    tail = run_pair(slices, 20, samples)
    assert tail[0] == tail[1] == 40, tail


@check
def rejoin_without_phase_fails():
    # The rejoin checks must fail when the start phase is not extrapolated.
    slices, samples = two_slices()
    healthy, joining = slices
    joining.soft_reset_core()
    run_pair(slices, 30, samples)
    for aircraft in (0, 3):
        joining.write_activation(aircraft, 1, joining.number + 12, 0x1000)
    try:
        run_pair(slices, SETTLE + 60, samples)
    except AssertionError:
        return
    raise AssertionError("slices with different phases compared equal")


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
