# ----------------------------------------------------------------------------
# steering.py
# Steering engine arithmetic and standard table contents
# ----------------------------------------------------------------------------

import math
from collections import deque
from dataclasses import dataclass, field

import datapath
from kyoga_model import AIRCRAFT, ANTENNAS, DEPTH, Pair

QUEUE_DEPTH     = 16    # waypoints of two words per aircraft
BINS            = 256
DIRECTION_BITS  = 16
DOPPLER_BITS    = 32
BIAS_BITS       = 24    # samples, 16 fraction bits
POSITION_BITS   = 16    # samples, 12 fraction bits
OFFSET_BITS     = 24    # samples, 16 fraction bits
POSITION_SHIFT  = 11
DELAY_FRACTION  = 16
FRAME_MODULUS   = 1 << 32
FRAME_HALF      = 1 << 31


@dataclass(frozen=True)
class Waypoint:
    direction: int    # 16 bits unsigned
    doppler:   int    # 32-bit NCO frequency word
    exponent:  int    # slew over 2^k updates
    frame:     int = 0    # first frame number at which it may be taken


@dataclass
class Track:
    direction:        int = 0
    doppler:          int = 0
    target_direction: int = 0
    target_doppler:   int = 0
    step_direction:   int = 0
    step_doppler:     int = 0
    steps:            int = 0
    queue:            deque = field(default_factory=deque)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def divide_toward_zero(value, exponent):
    """value / 2^exponent, rounded toward zero."""
    quotient = abs(value) >> exponent
    return -quotient if value < 0 else quotient


def reached(target, number):
    """Frame target is reached at frame number, modulo 2^32."""
    difference = (target - number) % FRAME_MODULUS
    return difference == 0 or difference >= FRAME_HALF


def slew(track, frame=None, exponent_u=3):
    """One update of the linear slew, at update frame number frame.

    The head waypoint is taken only once its frame is reached, and the
    function returns True when the waypoint taken is late, which is when an
    update 2^u frames earlier could already have taken it. A waypoint with
    k = 0 sets direction and Doppler in the update that takes it. Otherwise
    the update that takes it only loads the steps, and the 2^k updates that
    follow advance, the last one landing on the target exactly. The
    direction difference is of unsigned values and the Doppler difference of
    signed ones, both divided with rounding toward zero so that no step
    carries the aircraft past its target. frame=None ignores the frames.
    """
    if track.steps == 0:
        if not track.queue:
            return False
        if frame is not None and not reached(track.queue[0].frame, frame):
            return False
        waypoint = track.queue.popleft()
        late = frame is not None and (frame - waypoint.frame) % FRAME_MODULUS >= 1 << exponent_u
        track.target_direction = waypoint.direction
        track.target_doppler = waypoint.doppler
        if waypoint.exponent == 0:
            track.direction = waypoint.direction
            track.doppler = waypoint.doppler
            return late
        track.step_direction = divide_toward_zero(waypoint.direction - track.direction,
                                                  waypoint.exponent)
        track.step_doppler = divide_toward_zero(
            datapath.to_signed(waypoint.doppler, DOPPLER_BITS)
            - datapath.to_signed(track.doppler, DOPPLER_BITS), waypoint.exponent)
        track.steps = 1 << waypoint.exponent
        return late
    if track.steps == 1:
        track.direction = track.target_direction
        track.doppler = track.target_doppler
        track.steps = 0
    else:
        track.direction = datapath.to_unsigned(track.direction + track.step_direction,
                                               DIRECTION_BITS)
        track.doppler = datapath.to_unsigned(track.doppler + track.step_doppler, DOPPLER_BITS)
        track.steps -= 1
    return False


def interpolated_sine(entry, direction):
    """Sine of a direction from the bin's sine and slope, Q1.15."""
    sine, slope = datapath.split_sample(entry)
    return datapath.saturate(sine + ((slope * (direction & 0xFF)) >> 8), 16)


def antenna_delay(bias, panel_offset, position, sine):
    """Delay in samples with 16 fraction bits."""
    return bias + panel_offset + ((position * sine) >> POSITION_SHIFT)


def split_delay(delay):
    """Memory delay d and nu, clamped to the memory, and whether it clamped."""
    whole = (delay + (1 << (DELAY_FRACTION - 1))) >> DELAY_FRACTION
    if whole < 0:
        return 0, -32768, True
    if whole > DEPTH - 1:
        return DEPTH - 1, 32767, True
    return whole, delay - (whole << DELAY_FRACTION), False


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class SteeringEngine:
    """Update-level model: registers and tables in, coefficient words out."""

    def __init__(self):
        self.delay_bias = 0
        self.position = [0] * ANTENNAS
        self.panel_offset = [0] * ANTENNAS
        self.sine_table = [0] * BINS
        self.weight_tables = [[0] * BINS for _ in range(ANTENNAS)]
        self.tracks = [Track() for _ in range(AIRCRAFT)]
        self.delay_clamped = False
        self.queue_overflow = False
        self.waypoint_late = [False] * AIRCRAFT

    def reset(self):
        """clk_div4 soft reset: queues, slews, directions and Dopplers."""
        self.tracks = [Track() for _ in range(AIRCRAFT)]
        self.delay_clamped = False
        self.queue_overflow = False
        self.waypoint_late = [False] * AIRCRAFT

    def push(self, aircraft, direction, exponent, doppler, frame=0):
        queue = self.tracks[aircraft].queue
        if len(queue) == QUEUE_DEPTH:
            self.queue_overflow = True
            return
        queue.append(Waypoint(direction & 0xFFFF, datapath.to_unsigned(doppler, DOPPLER_BITS),
                              exponent & 0xF, frame % FRAME_MODULUS))

    def coefficients(self, aircraft):
        """Pair words of the aircraft's present direction."""
        track = self.tracks[aircraft]
        entry = self.sine_table[track.direction >> 8]
        sine = interpolated_sine(entry, track.direction)
        pairs = []
        for antenna in range(ANTENNAS):
            delay = antenna_delay(self.delay_bias, self.panel_offset[antenna],
                                  self.position[antenna], sine)
            whole, nu, clamped = split_delay(delay)
            self.delay_clamped |= clamped
            weight_i, weight_q = datapath.split_sample(
                self.weight_tables[antenna][track.direction >> 8])
            pairs.append(Pair(whole, nu, weight_i, weight_q))
        return pairs

    def update(self, frame, exponent_u):
        """Update of frame number frame: [(aircraft, four pairs, frequency word)].

        Every aircraft is slewed and written, enabled or not, so the state of
        the engine depends only on the pushes and the update frames.
        """
        writes = []
        for aircraft in range(AIRCRAFT):
            if slew(self.tracks[aircraft], frame, exponent_u):
                self.waypoint_late[aircraft] = True
            writes.append((aircraft, self.coefficients(aircraft), self.tracks[aircraft].doppler))
        return writes


# ----------------------------------------------------------------------------
# Standard table contents
# ----------------------------------------------------------------------------

def direction_angle(direction):
    """Angle in radians of a 16-bit direction, bins spanning -90 to +90 degrees."""
    return (direction / 65536.0 - 0.5) * math.pi


def sine_table():
    """Sine at the start of each bin and its rise over the bin, Q1.15."""
    entries = []
    for index in range(BINS):
        start = math.sin(direction_angle(index << 8))
        end = math.sin(direction_angle((index + 1) << 8))
        sine = datapath.saturate(math.floor(start * 32768 + 0.5), 16)
        slope = datapath.saturate(math.floor(end * 32768 + 0.5), 16) - sine
        entries.append(datapath.join_sample(sine, slope))
    return entries


def weight_table(position, carrier, amplitude=1.0):
    """Per-bin weight that undoes the carrier phase of the element's delay.

    position is the element's delay per unit sine in samples and carrier the
    carrier frequency times the sample period (the reference paper on Farrow
    true-time-delay wideband beamforming, Section II, equation 2). The phase
    is taken at the centre of each bin.
    """
    entries = []
    for index in range(BINS):
        sine = math.sin(direction_angle((index << 8) + 128))
        phase = -2.0 * math.pi * carrier * position * sine
        weight_i = datapath.saturate(math.floor(amplitude * math.cos(phase) * 32768 + 0.5), 16)
        weight_q = datapath.saturate(math.floor(amplitude * math.sin(phase) * 32768 + 0.5), 16)
        entries.append(datapath.join_sample(weight_i, weight_q))
    return entries
