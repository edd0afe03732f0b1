import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

# CONSTANTS

ANTENNAS = 4
STREAMS = 4
DEFAULT_TAPS = 2
MAX_SLOTS = 132
READY_DELAY = 24
UPDATE_DISTANCE = 11
BUFFER_DEPTH = 512
RING_EFFECT_DELAY = 150
RESET_SYNC_EDGES = 2
RESEND_DELAY = 100

HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))
PILOT_LEVEL = 31
CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1)
SINE_TABLE = tuple(int(math.floor(512 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5))
                   for i in range(256))
SPACING_BY_CODE = (32, 64, 128, 128)
BIN_SHIFT_BY_CODE = (1, 2, 3, 3)
UNITY_TAP = 16384
MAX_INTERVALS = 16
ACQUIRE_LIMIT = 15          # a pilot error outside -15 .. 15 is counted
ACQUIRE_COUNT = 8           # counted errors allowed over the last four blocks
ACQUIRE_BLOCKS = 4
DATA_LIMIT = 14             # a data error outside -14 .. 14 is counted
DATA_WINDOW = 64            # data slots per window, 128 axes of each stream
DATA_COUNT = 8              # counted errors allowed per stream in the last window

# ring packet fields
CMD_WRITE = 0
CMD_READ = 1
EVENT_CORE_RESET = 0xC0
EVENT_RING_RESET = 0xC1
EVENT_READ_CHECK = 0xC2     # read of a top register, with the value it must return

TOP_SPACING = 0x00
TOP_COMMIT = 0x01
TOP_C0 = 0x10
TOP_C1 = 0x20
TOP_C2 = 0x30
PART_MU_SHIFT = 0x00
PART_FREEZE = 0x01

RESET_SPACING = 2
RESET_MU_SHIFT = 6
ERROR_CLAMP = 127
REGRESSOR_SHIFT = 4


# FIXED-POINT ARITHMETIC

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


# PHASE ESTIMATOR

def cordic_angle(z_i, z_q):
    if z_i < 0:
        x, y, angle = -z_i, -z_q, 2048
    else:
        x, y, angle = z_i, z_q, 0
    x = wrap(x, 16)
    y = wrap(y, 16)
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        x = wrap(x, 16)
        y = wrap(y, 16)
    return angle % 4096


def pilot_phase(pilots, antenna):
    z_i = 0
    z_q = 0
    for position, (r_i, r_q) in enumerate(pilots):
        sign = HADAMARD[antenna][position]
        z_i += sign * (r_i + r_q)
        z_q += sign * (r_q - r_i)
    return cordic_angle(z_i, z_q)


# WIENER INTERPOLATION

def slot_phase(phases, pilot_set, m):
    phase_before, phase_here, phase_next, phase_after = phases
    d_m1 = wrap(phase_before - phase_here, 12)
    d_p1 = wrap(phase_next - phase_here, 12)
    d_p2 = wrap(phase_after - phase_here, 12)
    bin_index = min(15, m >> BIN_SHIFT_BY_CODE[pilot_set.spacing])
    weighted = (pilot_set.c0[bin_index] * d_m1 + pilot_set.c1[bin_index] * d_p1
                + pilot_set.c2[bin_index] * d_p2 + 64)
    return (phase_here + (weighted >> 7)) % 4096


# DEROTATOR

def sin_cos(phase):
    quadrant = (phase >> 10) & 3
    index = (phase >> 2) & 255
    rising = SINE_TABLE[index]
    falling = SINE_TABLE[255 - index]
    if quadrant == 0:
        return rising, falling
    if quadrant == 1:
        return falling, -rising
    if quadrant == 2:
        return -rising, -falling
    return -falling, rising


def derotate(r_i, r_q, phase):
    sine, cosine = sin_cos(phase)
    x_i = sat((r_i * cosine + r_q * sine + 128) >> 8, 12)
    x_q = sat((r_q * cosine - r_i * sine + 128) >> 8, 12)
    return x_i, x_q


# SLICER

def decision(y):
    return min(31, max(-31, 2 * (y >> 5) + 1))


# LMS GRADIENT

def lms_step(error_i, error_q, regressor_i, regressor_q, mu):
    """Tap update from the error and the regressor, both at 8 bits, scaled by 2^-mu."""
    clamped_i = np.clip(error_i, -ERROR_CLAMP, ERROR_CLAMP)
    clamped_q = np.clip(error_q, -ERROR_CLAMP, ERROR_CLAMP)
    short_i = regressor_i >> REGRESSOR_SHIFT
    short_q = regressor_q >> REGRESSOR_SHIFT
    gradient_i = clamped_i * short_i + clamped_q * short_q
    gradient_q = clamped_q * short_i - clamped_i * short_q
    rounding = np.where(mu > 0, np.left_shift(1, np.maximum(mu - 1, 0)), 0)
    return (gradient_i + rounding) >> mu, (gradient_q + rounding) >> mu


# LANE PACKING

def lane_fields(word, antenna):
    lane = (word >> (20 * antenna)) & 0xFFFFF
    return wrap(lane >> 10, 10), wrap(lane & 0x3FF, 10)


def pack_lanes(lanes):
    word = 0
    for antenna, (r_i, r_q) in enumerate(lanes):
        word |= (((r_i & 0x3FF) << 10) | (r_q & 0x3FF)) << (20 * antenna)
    return word


def pack_beat(soft):
    word = 0
    for stream, (y_i, y_q) in enumerate(soft):
        word |= (((y_i & 0xFFF) << 12) | (y_q & 0xFFF)) << (24 * stream)
    return word


# RING STATE

@dataclass
class PilotSet:
    spacing: int = RESET_SPACING
    c0: list = field(default_factory=lambda: [0] * 16)
    c1: list = field(default_factory=lambda: [0] * 16)
    c2: list = field(default_factory=lambda: [0] * 16)

    def copy(self):
        return PilotSet(self.spacing, list(self.c0), list(self.c1), list(self.c2))


class RingNodes:
    def __init__(self):
        self.reset()

    def reset(self):
        self.staged = PilotSet()
        self.committed = PilotSet()
        self.mu_shift = [RESET_MU_SHIFT] * ANTENNAS
        self.freeze = [0] * ANTENNAS

    def write(self, hop, address, data):
        if hop == 0:
            signed = data - 256 if data & 0x80 else data
            if address == TOP_SPACING:
                self.staged.spacing = data & 3
            elif address == TOP_COMMIT:
                if data & 1:
                    self.committed = self.staged.copy()
                    return 'commit'
            elif TOP_C0 <= address < TOP_C0 + 16:
                self.staged.c0[address - TOP_C0] = signed
            elif TOP_C1 <= address < TOP_C1 + 16:
                self.staged.c1[address - TOP_C1] = signed
            elif TOP_C2 <= address < TOP_C2 + 16:
                self.staged.c2[address - TOP_C2] = signed
            return None
        if 1 <= hop <= ANTENNAS:
            antenna = hop - 1
            if address == PART_MU_SHIFT:
                self.mu_shift[antenna] = data & 0xF
                return 'partition'
            if address == PART_FREEZE:
                self.freeze[antenna] = data & 1
                return 'partition'
        return None


# CORE STATE

@dataclass
class Interval:
    number: int
    tag: int
    spacing: int
    slots: list = field(default_factory=list)
    block_length: int = 0
    block_pilots: list = field(default_factory=list)
    closed: bool = False
    close_cycle: int = -1
    phases: list = None
    length_final: bool = False
    read_done: bool = False
    finish_cycle: int = -1


@dataclass
class SlotRecord:
    cycle: int
    epoch: int
    interval: int
    slot: int
    line: int
    pilot: bool
    soft: list
    levels: list
    errors: list
    acquired: bool
    serial: int
    newest_update: int
    length: int
    block_length: int


class ModelError(Exception):
    pass


class MeqModel:
    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.ring = RingNodes()
        self.epoch = 0
        self._clear_core()

    def _clear_core(self):
        taps = self.taps
        self.in_reset = False
        self.config_valid = False
        self.banks = [None, None]
        self.live_bank = 0
        self.switch_pending = False
        self.pending_transfer = None
        self.pending_commit = None
        self.live_mu = [RESET_MU_SHIFT] * ANTENNAS
        self.live_freeze = [0] * ANTENNAS

        self.last_accepted = False
        self.data_seen = False
        self.block_seen = False
        self.dropping = False
        self.pilot_position = -1
        self.previous_pilot = False
        self.intervals = []
        self.held = 0
        self.last_finish = None
        self.buffered = 0

        self.read_interval = 0
        self.read_slot = 0
        self.last_read_cycle = None

        self.weight_i = np.zeros((ANTENNAS, STREAMS, taps), dtype=np.int64)
        self.weight_q = np.zeros((ANTENNAS, STREAMS, taps), dtype=np.int64)
        for antenna in range(ANTENNAS):
            self.weight_i[antenna, antenna, 0] = UNITY_TAP
        self.regressor_i = np.zeros((ANTENNAS, taps), dtype=np.int64)
        self.regressor_q = np.zeros((ANTENNAS, taps), dtype=np.int64)
        self.regressor_pilot = np.zeros(taps, dtype=bool)
        self.updates = deque()

        self.block_count = 0
        self.counts_before = deque(maxlen=ACQUIRE_BLOCKS - 1)
        self.window_slots = 0
        self.window_counts = [0] * STREAMS
        self.data_clear = False
        self.acquired = False

    # TRANSFERS INTO THE CORE

    def _load_first_set(self, pilot_set):
        self.banks = [pilot_set.copy(), None]
        self.live_bank = 0
        self.switch_pending = False
        self.config_valid = True

    def _bank_busy(self, bank):
        return any(iv.tag == bank and not iv.read_done for iv in self.intervals)

    def _try_load(self, cycle):
        if self.pending_transfer is None:
            return
        arrival, pilot_set = self.pending_transfer
        if cycle < arrival:
            return
        if not self.config_valid:
            self._load_first_set(pilot_set)
            self.pending_transfer = None
            return
        # A set loaded but not yet live tags no interval, so a later load may replace it.
        other = 1 - self.live_bank
        if self._bank_busy(other):
            return
        self.banks[other] = pilot_set.copy()
        self.switch_pending = True
        self.pending_transfer = None

    def _queue_commit(self, index, arrival):
        if self.pending_transfer is not None:
            raise ModelError('commit at %d while an earlier one is still held' % index)
        self.pending_transfer = (arrival, self.ring.committed.copy())
        self.pending_commit = index

    # EVENTS

    def _apply_event(self, index, packet, immediate):
        header = packet >> 16
        address = (packet >> 8) & 0xFF
        data = packet & 0xFF
        if header == EVENT_CORE_RESET:
            duration = packet & 0xFFFF
            self.pending_reset = (index + RESET_SYNC_EDGES, index + duration + RESET_SYNC_EDGES)
            return
        # A ring reset drops the request of a transfer that the core has not loaded, and the
        # intervals that held it back are kept so that cases can check the hold outlasted the reset.
        if header == EVENT_RING_RESET:
            self.ring.reset()
            if self.pending_transfer is not None:
                holding = [iv for iv in self.intervals
                           if iv.tag == 1 - self.live_bank and not iv.read_done]
                self.dropped_transfers.append(
                    (self.pending_commit, self.pending_transfer[0], index, holding))
                self.pending_transfer = None
            return
        command = header >> 6
        hop = header & 7
        if command != CMD_WRITE:
            return
        # A live setting changes RING_EFFECT_DELAY cycles after its packet starts. Cases keep
        # block starts (and for partitions, reads) out of a window around that time.
        effect = self.ring.write(hop, address, data)
        when = index if immediate else index + RING_EFFECT_DELAY
        if effect == 'commit':
            waiting = self.pending_transfer is not None or self._bank_busy(1 - self.live_bank)
            self._queue_commit(index, when)
            self.live_changes.append((index, 'commit'))
            self.commit_states.append((index, waiting))
        elif effect == 'partition':
            antenna = hop - 1
            self.partition_changes.append(
                (when, antenna, self.ring.mu_shift[antenna], self.ring.freeze[antenna]))
            self.live_changes.append((index, 'partition'))

    def _apply_partition_changes(self, cycle):
        keep = []
        for change in self.partition_changes:
            when, antenna, mu_shift, freeze = change
            if when <= cycle:
                self.live_mu[antenna] = mu_shift
                self.live_freeze[antenna] = freeze
            else:
                keep.append(change)
        self.partition_changes = keep

    # INPUT QUALIFICATION

    def _qualify(self, line, valid, pilot, word, cycle):
        if not valid:
            self.last_accepted = False
            return

        # Only an accepted symbol blocks the next cycle, so of three valid cycles in a row
        # the first and the third are accepted.
        if self.last_accepted:
            self.last_accepted = False
            self.cadence_drops.append(line)
            return
        self.last_accepted = False
        if self.in_reset or not self.config_valid:
            self.reset_drops.append(line)
            return

        # Pilots count no position until a data symbol has been seen since the core reset, so the
        # tail of a block cut by the reset never starts one.
        if pilot and not self.data_seen:
            self.start_drops.append(line)
            return

        # Positions run on over the drops below, so the later pilots of a refused block start
        # none of their own.
        if pilot:
            if self.previous_pilot and self.pilot_position < 3:
                position = self.pilot_position + 1
            else:
                position = 0
        else:
            position = -1
            self.data_seen = True
        self.previous_pilot = pilot
        self.pilot_position = position

        if position == 0:
            # An interval whose last slot was read in the cycle before is no longer held.
            if self.held == MAX_INTERVALS - 1 and self.last_finish == cycle - 1:
                self.hold_close_calls += 1
            if self.held >= MAX_INTERVALS:
                self.dropping = True
                self.hold_drops.append(line)
                self.refused_starts.append(cycle)
                return
            self.dropping = False
        elif not self.block_seen:
            self.start_drops.append(line)
            return
        elif self.dropping:
            self.hold_drops.append(line)
            return
        elif not pilot and len(self.intervals[-1].slots) >= MAX_SLOTS:
            self.cap_drops.append(line)
            return
        self.last_accepted = True
        self._accept(line, pilot, position, word, cycle)

    def _accept(self, line, pilot, position, word, cycle):
        lanes = [lane_fields(word, antenna) for antenna in range(ANTENNAS)]
        if position == 0:
            self._block_start(cycle)
        current = self.intervals[-1]
        if pilot:
            current.block_length = position + 1
            current.block_pilots.append(lanes)
            if position == 3:
                self._block_close(current, cycle)
        elif not current.closed:
            self._block_close(current, cycle)
        current.slots.append((line, pilot, lanes))
        self.buffered += 1
        if self.buffered > BUFFER_DEPTH:
            raise ModelError('symbol buffer overflow at line %d' % line)
        self.sym_valid_cycles.add(cycle)

    def _block_start(self, cycle):
        if self.intervals:
            self.intervals[-1].length_final = True

        # The switch happens at the block start, so the interval that starts there is the
        # first one tagged with the new bank.
        if self.switch_pending:
            self.live_bank = 1 - self.live_bank
            self.switch_pending = False
        number = len(self.intervals)
        self.intervals.append(Interval(number, self.live_bank, self.banks[self.live_bank].spacing))
        self.held += 1
        self.block_seen = True
        self.block_starts.append(cycle)
        self.most_held = max(self.most_held, self.held)

    def _block_close(self, interval, cycle):
        interval.closed = True
        interval.close_cycle = cycle
        interval.phases = [pilot_phase([lanes[antenna] for lanes in interval.block_pilots], antenna)
                           for antenna in range(ANTENNAS)]

    # READ SCHEDULE

    def _ready_slot(self, cycle):
        while self.read_interval < len(self.intervals):
            interval = self.intervals[self.read_interval]
            if interval.length_final and self.read_slot >= len(interval.slots):
                self._finish_interval(interval, cycle)
                continue
            ahead = self.read_interval + 2
            if ahead >= len(self.intervals) or not self.intervals[ahead].closed:
                return None
            # ready, and readable, from the 24th cycle after block j + 2 closes
            if cycle < self.intervals[ahead].close_cycle + READY_DELAY:
                return None
            return interval
        return None

    def _interval_phases(self, number):
        interval = self.intervals[number]
        before = self.intervals[number - 1].phases if number > 0 else interval.phases
        nxt = self.intervals[number + 1].phases
        after = self.intervals[number + 2].phases
        return [(before[a], interval.phases[a], nxt[a], after[a]) for a in range(ANTENNAS)]

    def _read(self, interval, cycle):
        m = self.read_slot
        line, pilot, lanes = interval.slots[m]
        pilot_set = self.banks[interval.tag]
        phases = self._interval_phases(interval.number)

        # derotate into the regressor line
        self.regressor_i[:, 1:] = self.regressor_i[:, :-1]
        self.regressor_q[:, 1:] = self.regressor_q[:, :-1]
        self.regressor_pilot[1:] = self.regressor_pilot[:-1]
        self.regressor_pilot[0] = pilot
        for antenna in range(ANTENNAS):
            phase = slot_phase(phases[antenna], pilot_set, m)
            x_i, x_q = derotate(lanes[antenna][0], lanes[antenna][1], phase)
            self.regressor_i[antenna, 0] = x_i
            self.regressor_q[antenna, 0] = x_q

        # taps as they stand for this slot
        while self.updates and self.updates[0][0] <= cycle - UPDATE_DISTANCE:
            _, update_i, update_q, hold = self.updates.popleft()
            self.weight_i = np.where(hold, self.weight_i, sat_array(self.weight_i + update_i, 18))
            self.weight_q = np.where(hold, self.weight_q, sat_array(self.weight_q + update_q, 18))
        serial = len(self.slots)
        newest = serial - 1
        while newest >= 0 and self.slots[newest].epoch == self.epoch and \
                self.slots[newest].cycle > cycle - UPDATE_DISTANCE:
            newest -= 1
        if newest >= 0 and self.slots[newest].epoch != self.epoch:
            newest = -1

        # equalizer columns and four-way sum
        tap_i = self.weight_i >> 6
        tap_q = self.weight_q >> 6
        reg_i = self.regressor_i[:, None, :]
        reg_q = self.regressor_q[:, None, :]
        product_i = (tap_i * reg_i - tap_q * reg_q).sum(axis=2)
        product_q = (tap_i * reg_q + tap_q * reg_i).sum(axis=2)
        partial_i = sat_array((product_i + 128) >> 8, 16)
        partial_q = sat_array((product_q + 128) >> 8, 16)
        sum_i = partial_i.sum(axis=0)
        sum_q = partial_q.sum(axis=0)

        # slicer and error
        soft = []
        levels = []
        errors = []
        for stream in range(STREAMS):
            y_i = int(sum_i[stream])
            y_q = int(sum_q[stream])
            level_i = decision(y_i)
            level_q = decision(y_q)
            if pilot:
                target = 16 * PILOT_LEVEL * HADAMARD[stream][m]
                target_i = target_q = target
            else:
                target_i = 16 * level_i
                target_q = 16 * level_q
            errors.append((sat(target_i - y_i, 12), sat(target_q - y_q, 12)))
            soft.append((sat(y_i, 12), sat(y_q, 12)))
            levels.append((level_i, level_q))

        # ACQUISITION
        acquired = self.acquired
        sent = errors if pilot or acquired else [(0, 0)] * STREAMS
        self._acquisition(interval, m, pilot, errors, cycle)

        # LMS UPDATE
        # The update is in the taps for reads UPDATE_DISTANCE or more cycles later. Step size and
        # freeze are taken at the read, because cases change them only with no read near.
        if any(e != 0 for pair in sent for e in pair):
            error_i = np.array([pair[0] for pair in sent], dtype=np.int64)[None, :, None]
            error_q = np.array([pair[1] for pair in sent], dtype=np.int64)[None, :, None]
            mu = np.array(self.live_mu, dtype=np.int64)[:, None, None]
            update_i, update_q = lms_step(error_i, error_q, reg_i, reg_q, mu)

            # A pilot trains a later tap only through a data regressor. Pilot regressors repeat
            # from block to block and would pull those taps off the channel.
            if pilot:
                untrained = self.regressor_pilot.copy()
                untrained[0] = False
                update_i[:, :, untrained] = 0
                update_q[:, :, untrained] = 0
            hold = np.array(self.live_freeze, dtype=bool)[:, None, None]
            self.updates.append((cycle, update_i, update_q, hold))

        record = SlotRecord(cycle, self.epoch, interval.number, m, line, pilot,
                            soft, levels, sent, acquired, serial, newest,
                            len(interval.slots), interval.block_length)
        self.slots.append(record)
        if not pilot:
            self.beats.append(pack_beat(soft))
        self.read_cycles.append(cycle)
        self.buffered -= 1
        self.read_slot += 1
        if interval.length_final and self.read_slot >= len(interval.slots):
            self._finish_interval(interval, cycle)

    # A block is judged at its fourth pilot slot, or at the data slot after a shorter block,
    # and the verdict applies from the next slot sliced. The judge takes the data window that
    # closed before its own slot.
    def _acquisition(self, interval, m, pilot, errors, cycle):
        if pilot:
            if m == 0:
                self.block_count = 0
            self.block_count += sum(1 for pair in errors for e in pair if abs(e) > ACQUIRE_LIMIT)
        judged = (pilot and m == 3) or (not pilot and m == interval.block_length < 4)
        if judged:
            total = self.block_count + sum(self.counts_before)
            if (not self.acquired and len(self.counts_before) == ACQUIRE_BLOCKS - 1
                    and total <= ACQUIRE_COUNT and self.data_clear):
                self.acquired = True
                self.acquisitions.append((self.epoch, interval.number, cycle))
            self.counts_before.append(self.block_count)
            self.block_counts.append((self.epoch, interval.number, self.block_count))

        # data windows
        if not pilot:
            for stream, pair in enumerate(errors):
                self.window_counts[stream] += sum(1 for e in pair if abs(e) > DATA_LIMIT)
            self.window_slots += 1
            if self.window_slots == DATA_WINDOW:
                self.data_clear = max(self.window_counts) <= DATA_COUNT
                self.window_history.append((self.epoch, cycle, list(self.window_counts)))
                self.window_slots = 0
                self.window_counts = [0] * STREAMS

    def _finish_interval(self, interval, cycle):
        interval.read_done = True
        interval.finish_cycle = cycle
        self.held -= 1
        self.last_finish = cycle
        self.read_interval += 1
        self.read_slot = 0

    # MAIN LOOP

    def run(self, lines, events):
        """Run stimulus lines (valid, pilot, word, ready) with (index, packet) events."""
        self.beats = []
        self.slots = []
        self.split = None
        self.read_cycles = []
        self.block_starts = []
        self.sym_valid_cycles = set()
        self.cadence_drops = []
        self.reset_drops = []
        self.start_drops = []
        self.cap_drops = []
        self.acquisitions = []
        self.block_counts = []
        self.window_history = []
        self.hold_drops = []
        self.refused_starts = []
        self.dropped_transfers = []
        self.most_held = 0
        self.hold_close_calls = 0
        self.live_changes = []
        self.commit_states = []
        self.partition_changes = []
        self.pending_reset = None

        # Both domains leave reset before the start-up packets, so the reset values load bank 0
        # first and the start-up commit fills bank 1, which goes live at the first block start.
        # A core that took the commit first would run the same set from the same block.
        self.epoch = 0
        self.ring.reset()
        self._clear_core()
        self._load_first_set(self.ring.committed)
        later = []
        for index, packet in events:
            if index == 0:
                self._apply_event(0, packet, immediate=True)
            else:
                later.append((index, packet))
        self._apply_partition_changes(0)
        self._try_load(0)
        later.sort(key=lambda item: item[0])
        event_position = 0
        resend_at = None

        total = len(lines)
        cycle = 0
        while True:
            if cycle > total and event_position == len(later) and self._drained(cycle):
                break

            while event_position < len(later) and later[event_position][0] == cycle:
                self._apply_event(*later[event_position], immediate=False)
                event_position += 1

            # The synchronized reset holds from the second edge after the port falls until the
            # second edge after it rises. Reads up to the cycle before give the split index.
            if self.pending_reset is not None and cycle == self.pending_reset[0]:
                if self.split is not None:
                    raise ModelError('only one core reset per case')
                self.split = len(self.beats)
                self._clear_core()
                self.in_reset = True
                self.epoch += 1
            if self.pending_reset is not None and cycle == self.pending_reset[1]:
                self.in_reset = False
                resend_at = cycle + RESEND_DELAY
                self.pending_reset = None
            # The ring resends within a few hundred ns. Cases send no pilot for 400 cycles after
            # the reset, so the exact cycle of the resend cannot be seen.
            if resend_at is not None and cycle == resend_at:
                self._load_first_set(self.ring.committed)
                self.live_mu = list(self.ring.mu_shift)
                self.live_freeze = list(self.ring.freeze)
                resend_at = None

            self._apply_partition_changes(cycle)
            self._try_load(cycle)

            # line cycle - 1 reaches the input register in this cycle
            line = cycle - 1
            if 0 <= line < total:
                valid, pilot, word, _ = lines[line]
                self._qualify(line, valid, pilot, word, cycle)

            if not self.in_reset:
                interval = self._ready_slot(cycle)
                if (interval is not None and cycle not in self.sym_valid_cycles
                        and self.last_read_cycle != cycle - 1):
                    self._read(interval, cycle)
                    self.last_read_cycle = cycle
                    self._try_load(cycle)
            cycle += 1

        if self.split is None:
            self.split = len(self.beats)
        return self.beats

    def _drained(self, cycle):
        if self.pending_reset is not None or self.partition_changes:
            return False
        return self._ready_slot(cycle) is None and self._ready_slot(cycle + 10 ** 9) is None
