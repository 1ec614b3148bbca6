# ----------------------------------------------------------------------------
# frame_model.py
# Frame-timed slice model: frame number, activations, updates
# ----------------------------------------------------------------------------

import bisect

import datapath
from kyoga_model import AIRCRAFT, ANTENNAS, KyogaModel, Pair
from steering import FRAME_MODULUS, SteeringEngine, reached

# ============================================================================
# Edges of the timed actions, counted from the boundary of frame N (16N + n)
# ============================================================================

FRAME_CYCLES     = 16
ACTIVATION_EDGE  = 7      # + a, the aircraft's antenna 0 lane slot
CAPTURE_EDGE     = 24     # phases P_a(N) are all held at 16N + 24
DUE_EDGE         = 4      # clk_div4 edge at which an update becomes due
START_EDGE       = 12     # update edge 0
UPDATE_END_EDGE  = 120    # update edge 27
PAIR_EDGE        = 40     # + 20a + 4m
FREQUENCY_EDGE   = 56     # + 20a
AIRCRAFT_SPACING = 20     # five clk_div4 cycles per aircraft
SOFT_RESET_CORE  = 16     # core cycles of each soft reset pulse
SOFT_RESET_DIV4  = 64
EXPONENT_MIN     = 3
EXPONENT_MAX     = 20


def pair_read_edge(aircraft, antenna):
    return 4 * antenna + aircraft + 7


def frequency_read_edge(aircraft):
    """f_a(N) is the word in the file just before 16N + 32 + 2a."""
    return 32 + 2 * aircraft


def pair_write_edge(aircraft, antenna):
    return PAIR_EDGE + AIRCRAFT_SPACING * aircraft + 4 * antenna


def frequency_write_edge(aircraft):
    return FREQUENCY_EDGE + AIRCRAFT_SPACING * aircraft


def late(target, number):
    return (target - number) % FRAME_MODULUS >= FRAME_MODULUS // 2


class WordLog:
    """Write history of one coefficient-file word, by absolute core edge."""

    def __init__(self, value):
        self.edges = [-1 << 62]
        self.values = [value]

    def write(self, edge, value):
        index = bisect.bisect_right(self.edges, edge)
        self.edges.insert(index, edge)
        self.values.insert(index, value)

    def before(self, edge):
        return self.values[bisect.bisect_left(self.edges, edge) - 1]

    def written_in(self, low, high):
        """A write at an edge e with low <= e < high."""
        index = bisect.bisect_left(self.edges, low)
        return index < len(self.edges) and self.edges[index] < high

    def drop_from(self, edge):
        index = bisect.bisect_left(self.edges, edge)
        del self.edges[index:]
        del self.values[index:]


# ============================================================================
# Slice
# ============================================================================

class FrameTimedSlice:
    """One slice at frame level, with the frame-timed control of the block.

    Each step is one frame of the schedule. The model keeps the number in
    step with the schedule (no slip). Register writes made between steps
    load at a core edge given as an offset from the boundary of the next
    frame (default 0), and every timed action is decided at its own edge
    against the writes loaded before it.
    """

    def __init__(self, taps=None, table=None, engine=None):
        arguments = {} if taps is None else {"taps": taps}
        self.datapath = KyogaModel(table=table, enable=0, **arguments)
        self.engine = SteeringEngine() if engine is None else engine
        self.tick = 0                 # schedule frames stepped so far
        self.number = 0
        self.frame_valid = False
        self.arm = False
        self.frame_load = 0
        self.sync_pending = False
        self.writes = []              # (edge, order, steering, action)
        self.order = 0
        self.steer_enable = False
        self.exponent = EXPONENT_MIN
        self.pairs = [[WordLog(Pair()) for _ in range(ANTENNAS)] for _ in range(AIRCRAFT)]
        self.frequency = [WordLog(0) for _ in range(AIRCRAFT)]
        self.enabled = [False] * AIRCRAFT
        self.activation_edge = [0] * AIRCRAFT
        self.pending = [None] * AIRCRAFT
        self.phase = [0] * AIRCRAFT
        self.last_phase = [None] * AIRCRAFT
        self.activation_late = [False] * AIRCRAFT
        self.capture_pending = None
        self.captured = [None] * AIRCRAFT
        self.captured_frame = None
        self.capture_late = False
        self.div4_reset_until = -1
        self.valid = [False] * AIRCRAFT
        self.phase_used = [None] * AIRCRAFT
        self.updates = []

    # ------------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------------

    @property
    def boundary(self):
        return FRAME_CYCLES * self.tick

    def _at(self, offset, action, steering=False):
        self.writes.append((self.boundary + offset, self.order, steering, action))
        self.order += 1

    def write_frame_load(self, value, arm=True, offset=0):
        def action():
            self.frame_load = value % FRAME_MODULUS
            self.arm = arm
        self._at(offset, action)

    def div_sync(self):
        """A div_sync pulse sampled at the boundary of the next frame."""
        self.sync_pending = True

    def write_activation(self, aircraft, enable, frame, phase, offset=0):
        def action():
            if self.div4_reset_until >= 0 and self.boundary + offset < self.div4_reset_until:
                raise RuntimeError("CORE_CONTROL write during a clk_div4 soft reset")
            self.pending[aircraft] = (bool(enable), frame % FRAME_MODULUS,
                                      phase % FRAME_MODULUS)
        self._at(offset, action)

    def write_capture(self, frame, offset=0):
        def action():
            self.capture_pending = frame % FRAME_MODULUS
        self._at(offset, action)

    def write_steering(self, enable=None, exponent=None, offset=0):
        def action():
            if enable is not None:
                self.steer_enable = bool(enable)
            if exponent is not None:
                self.exponent = exponent
        self._at(offset, action, steering=True)

    def push(self, aircraft, direction, exponent, doppler, frame, offset=0):
        def action():
            self.engine.push(aircraft, direction, exponent, doppler, frame)
        self._at(offset, action, steering=True)

    def write_pair(self, aircraft, antenna, pair, offset=1):
        self.pairs[aircraft][antenna].write(self.boundary + offset, pair)

    def write_frequency(self, aircraft, value, offset=1):
        self.frequency[aircraft].write(self.boundary + offset, value % FRAME_MODULUS)

    def _apply_writes(self, before):
        self.writes.sort()
        while self.writes and self.writes[0][0] < before:
            action = self.writes.pop(0)[-1]
            action()

    # ------------------------------------------------------------------------
    # Resets, both at the boundary of the next frame
    # ------------------------------------------------------------------------

    def soft_reset_core(self):
        self.enabled = [False] * AIRCRAFT
        self.pending = [None] * AIRCRAFT
        self.capture_pending = None
        self.phase = [0] * AIRCRAFT
        self.activation_late = [False] * AIRCRAFT
        self.capture_late = False
        self.datapath.restart_good_frames()

    def soft_reset_div4(self):
        start = self.boundary
        self.div4_reset_until = start + SOFT_RESET_DIV4
        self.engine.reset()
        for aircraft in range(AIRCRAFT):
            self.frequency[aircraft].drop_from(start)
            for antenna in range(ANTENNAS):
                self.pairs[aircraft][antenna].drop_from(start)
        self.enabled = [False] * AIRCRAFT
        self.pending = [None] * AIRCRAFT
        self.datapath.restart_good_frames()

    # ------------------------------------------------------------------------
    # Frame step
    # ------------------------------------------------------------------------

    def step(self, samples):
        base = self.boundary
        if self.sync_pending:
            self.sync_pending = False
            self._apply_writes(base + 1)
            if self.arm:
                self.number = self.frame_load
                self.frame_valid = True
                self.arm = False
            elif self.frame_valid:
                self.number = (self.number + 1) % FRAME_MODULUS
        elif self.tick > 0:
            self.number = (self.number + 1) % FRAME_MODULUS
        number = self.number

        previous_phases = list(self.last_phase)
        self._update_due(base, number)

        datapath = self.datapath
        datapath.good_frames = min(datapath.good_frames + 1, datapath.settle_frames)
        datapath.store_samples(samples)
        outputs = []
        for aircraft in range(AIRCRAFT):
            take = base + ACTIVATION_EDGE + aircraft
            self._apply_writes(take)
            was_enabled = self.enabled[aircraft]
            self._activate(aircraft, take, number)
            pairs = [self.pairs[aircraft][antenna].before(base + pair_read_edge(aircraft, antenna))
                     for antenna in range(ANTENNAS)]
            acc = datapath.accumulate(pairs)
            outputs.append(datapath.derotate(acc, self.phase[aircraft]))
            self.phase_used[aircraft] = self.phase[aircraft] if self.enabled[aircraft] else None
            self.valid[aircraft] = (self.frame_valid and was_enabled and self.enabled[aircraft]
                                    and self._fresh(aircraft, take)
                                    and datapath.good_frames >= datapath.settle_frames)
            self.last_phase[aircraft] = self.phase_used[aircraft]
            if aircraft == 0:
                self._capture(base, number, previous_phases)
            if self.enabled[aircraft]:
                step = self.frequency[aircraft].before(base + frequency_read_edge(aircraft))
                self.phase[aircraft] = (self.phase[aircraft] + step) % FRAME_MODULUS

        self._apply_writes(base + FRAME_CYCLES)
        datapath.frame += 1
        self.tick += 1
        return outputs

    def _activate(self, aircraft, edge, number):
        if edge < self.div4_reset_until:
            self.enabled[aircraft] = False
            self.pending[aircraft] = None
            return
        pending = self.pending[aircraft]
        if not self.frame_valid or pending is None or not reached(pending[1], number):
            return
        enable, frame, phase = pending
        self.pending[aircraft] = None
        if late(frame, number):
            self.activation_late[aircraft] = True
        if enable:
            if not self.enabled[aircraft]:
                self.activation_edge[aircraft] = edge
            self.phase[aircraft] = phase
        self.enabled[aircraft] = enable

    def _fresh(self, aircraft, take):
        low = self.activation_edge[aircraft]
        words = list(self.pairs[aircraft]) + [self.frequency[aircraft]]
        return all(word.written_in(low, take) for word in words)

    def _capture(self, base, number, phases):
        """Decided at 16(N - 1) + 24, with the phases of frame N - 1."""
        self._apply_writes(base + CAPTURE_EDGE - FRAME_CYCLES)
        previous = (number - 1) % FRAME_MODULUS
        if self.capture_pending is None or self.tick == 0 or not self.frame_valid:
            return
        if not reached(self.capture_pending, previous):
            return
        self.capture_late = late(self.capture_pending, previous)
        self.captured = phases
        self.captured_frame = previous
        self.capture_pending = None

    def _update_due(self, base, number):
        self._apply_writes(base + DUE_EDGE)
        exponent = min(max(self.exponent, EXPONENT_MIN), EXPONENT_MAX)
        due = (self.frame_valid and self.steer_enable and number % (1 << exponent) == 0
               and base + DUE_EDGE >= self.div4_reset_until)
        if not due:
            return
        # A push that lands at the due edge is in the queue for this update,
        # and one that arrives during the update waits for its end.
        self._apply_writes(base + DUE_EDGE + 1)
        self.writes = [(max(edge, base + UPDATE_END_EDGE + 4) if steering else edge,
                        order, steering, action)
                       for edge, order, steering, action in self.writes]
        self.updates.append(number)
        for aircraft, pairs, doppler in self.engine.update(number, exponent):
            for antenna, pair in enumerate(pairs):
                self.pairs[aircraft][antenna].write(base + pair_write_edge(aircraft, antenna), pair)
            self.frequency[aircraft].write(base + frequency_write_edge(aircraft), doppler)


# ============================================================================
# Edge arithmetic of the update table
# ============================================================================

def first_pair_frame(aircraft):
    """First frame after the update frame whose lane read sees the new pairs."""
    offsets = set()
    for antenna in range(ANTENNAS):
        write = pair_write_edge(aircraft, antenna)
        frame = 0
        while FRAME_CYCLES * frame + pair_read_edge(aircraft, antenna) <= write:
            frame += 1
        offsets.add(frame)
    assert len(offsets) == 1, offsets
    return offsets.pop()


def first_frequency_frame(aircraft):
    """First frame after whose sum the new frequency word is added."""
    frame = 0
    while FRAME_CYCLES * frame + frequency_read_edge(aircraft) <= frequency_write_edge(aircraft):
        frame += 1
    return frame


def extrapolate(phase, frequency, frames):
    return datapath.to_unsigned(phase + frames * frequency, datapath.PHASE_BITS)
