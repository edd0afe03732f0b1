import argparse
import math
import os
import random
import sys

import numpy as np

from channel import Channel, los_matrix, pilot_levels
from meq_model import (ACQUIRE_BLOCKS, ACQUIRE_COUNT, ANTENNAS, CMD_READ, DATA_COUNT, DEFAULT_TAPS,
                       EVENT_CORE_RESET, EVENT_READ_CHECK, EVENT_RING_RESET, PART_FREEZE,
                       PART_MU_SHIFT, READY_DELAY, RESET_MU_SHIFT, RESET_SPACING, RESET_SYNC_EDGES,
                       TOP_C0, TOP_C1, TOP_C2, TOP_COMMIT, TOP_SPACING, MeqModel, pack_lanes,
                       slot_phase)

CASE_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                         '..', 'tests', 'cases'))

RING_GAP = 150          # core cycles between ring packets, about 1.7 times a round trip
LIVE_WINDOW = 300
QUIET_AFTER_RESET = 400
CORE_RESET_CYCLES = 60
PULSE_CLOSE_WINDOW = 8      # cycles from a block close to a one-cycle core reset
RING_RESET_CYCLES = 6
CHECK_GAP = 2 * RING_GAP    # a checked read takes two reads or more
HOLD_MARGIN = 150           # cycles that a dropped transfer stays held on either side of its reset

POST_CURSOR = 0.05
STRONG_POST_CURSOR = 0.08
STEP_SHIFT = 4

WORKLOAD_INTERVALS = 305
ACQUIRE_WITHIN = 60
SETTLE_BLOCKS = 20          # blocks after acquisition before error rates are counted
ACQUISITION_INTERVALS = 64
ISI_INTERVALS = 100
ISI_ERROR_LIMIT = 1e-2
FULL_ACQUISITION_BLOCKS = 16
SHORT_ACQUISITION_BLOCKS = 44
SHORT_BLOCKS = 40
LATE_INTERVALS = 12
LATE_PAUSE = 8

TOP_STATUS = 0x02
TOP_LIVE_SPACING = 0x03
TOP_COMMITTED_SPACING = 0x04
PART_LIVE = 0x02

HELD_INTERVALS = 3
HELD_PHASE_STEP = 0.003     # rad per symbol, so that weights on the phase differences show
GAP_INTERVALS = 36
GAP_CHANCE = 0.2            # chance of one more idle cycle after a data symbol
GAP_PHASE_STEP = 0.01       # rad per symbol
SLIPS_NEEDED = 40

CLEAN_INTERVALS = 10
STATUS_CONFIG_VALID = 0x10
STATUS_ACQUIRED = 0x01
VERDICT_READ_LEAD = 20      # cycles from a block's verdict to a checked read of STATUS


class CaseError(Exception):
    pass


# CASE BUILDER

class Case:
    def __init__(self, name, channel):
        self.name = name
        self.channel = channel
        self.lines = []
        self.events = []
        self.sent = {}
        self.model = None
        self.taps = None

    @property
    def now(self):
        return len(self.lines)

    def idle(self, count):
        self.lines.extend([[0, 0, 0, 1] for _ in range(count)])

    def symbol(self, pilot, levels, gap=1):
        lanes = self.channel.transmit(levels)
        if not pilot:
            self.sent[self.now] = levels
        self.lines.append([1, int(pilot), pack_lanes(lanes), 1])
        self.idle(gap)

    def data(self, count):
        for _ in range(count):
            self.symbol(False, self.channel.random_symbols())

    def pilots(self, count=4):
        for position in range(count):
            self.symbol(True, pilot_levels(position))

    def interval(self, spacing, pilots=4):
        self.pilots(pilots)
        self.data(spacing)

    def late_interval(self, spacing, pause):
        """An interval after a pause, with its first data symbol one cycle late, so the symbols
        after the block close arrive in the cycles that had no symbol before."""
        self.idle(pause)
        self.pilots(4)
        self.idle(1)
        self.data(spacing)

    def repeat_symbol(self):
        """Valid again in the cycle after the last symbol, with the same lanes (dropped)."""
        last = self.now - 1
        if self.lines[last][0]:
            raise CaseError('%s: no idle line to fill' % self.name)
        self.lines[last] = list(self.lines[last - 1])

    def ready_low(self, start, length):
        for line in range(start, start + length):
            self.lines[line][3] = 0

    # RING TRAFFIC

    def ring(self, hop, address, data, read=False, index=None):
        header = (CMD_READ << 6 if read else 0) | hop
        self.events.append((self.now if index is None else index,
                            (header << 16) | (address << 8) | (data & 0xFF)))

    def configure(self, spacing_code, coefficients=None, mu=None, freeze=None):
        """Start-up packets: only values that differ from reset are written."""
        if spacing_code != 2:
            self.ring(0, TOP_SPACING, spacing_code, index=0)
        if coefficients is not None:
            for base, values in zip((TOP_C0, TOP_C1, TOP_C2), coefficients):
                for bin_index, value in enumerate(values):
                    if value:
                        self.ring(0, base + bin_index, value, index=0)
        self.ring(0, TOP_COMMIT, 1, index=0)
        for antenna in range(ANTENNAS):
            if mu is not None and mu[antenna] != RESET_MU_SHIFT:
                self.ring(antenna + 1, PART_MU_SHIFT, mu[antenna], index=0)
            if freeze is not None and freeze[antenna]:
                self.ring(antenna + 1, PART_FREEZE, 1, index=0)

    def partition_writes(self, writes, spacing):
        """Partition writes in a window with no read and no block start."""
        self.idle(2 * (spacing + 4) + 60)
        for hop, address, data in writes:
            self.ring(hop, address, data)
            self.idle(RING_GAP)
        self.idle(LIVE_WINDOW - RING_GAP + 20)

    def commit(self, staged=()):
        for address, data in staged:
            self.ring(0, address, data)
            self.idle(RING_GAP)
        self.ring(0, TOP_COMMIT, 1)
        self.idle(LIVE_WINDOW + 20)

    def core_reset(self, cycles=CORE_RESET_CYCLES, pilots_after=0):
        """Core reset with a symbol in the first line it can take.

        With pilots_after, the reset ends after the first 4 - pilots_after pilots of a block, and
        whole blocks follow it to the end of the quiet window, so that the resend lands among
        pilots whatever its cycle.
        """
        start = self.now
        self.events.append((start, (EVENT_CORE_RESET << 16) | cycles))
        end = start + cycles + RESET_SYNC_EDGES
        lead = end - 2 * (4 - pilots_after) if pilots_after else end
        while self.now < lead:
            if (lead - self.now) % 2 == 0:
                self.data(1)
            else:
                self.idle(1)
        if pilots_after:
            while self.now < end + QUIET_AFTER_RESET:
                self.pilots(4)
            self.data(8)
        else:
            self.data((QUIET_AFTER_RESET + 1) // 2 + 4)
        return end

    def core_reset_pulse(self):
        """One-cycle core reset from the line of a data symbol, with the next symbol three lines
        later, so the synchronized reset falls in a cycle without a symbol, where a read is due."""
        start = self.now
        self.events.append((start, (EVENT_CORE_RESET << 16) | 1))
        self.symbol(False, self.channel.random_symbols(), gap=2)
        self.data((QUIET_AFTER_RESET + 1) // 2 + 4)
        return start + RESET_SYNC_EDGES

    def short_blocks(self, count):
        """One pilot and one data symbol per block, so a block closes every fourth cycle."""
        for _ in range(count):
            self.pilots(1)
            self.data(1)

    def ring_reset(self, reads, cycles=RING_RESET_CYCLES):
        self.events.append((self.now, (EVENT_RING_RESET << 16) | cycles))
        for hop, address in reads:
            self.ring(hop, address, 0, read=True)

    def read_check(self, address, value):
        """A top register read that the testbench repeats until two reads agree, then compares."""
        self.events.append((self.now, (EVENT_READ_CHECK << 16) | (address << 8) | value))

    # MODEL RUN AND TIMING RULES

    def run(self, taps):
        self.taps = taps
        lines = [tuple(line) for line in self.lines]
        self.events.sort(key=lambda event: event[0])
        self.model = MeqModel(taps)
        self.model.run(lines, self.events)
        self.check_timing()
        return self.model

    def check_timing(self):
        model = self.model
        problems = []
        starts = model.block_starts
        reads = model.read_cycles

        def inside(values, low, high):
            return [v for v in values if low <= v <= high]

        # packets sharing an index queue on purpose, others must not catch up with each other
        ring_events = sorted((index, packet >> 16) for index, packet in self.events if index > 0)
        for (before, header), (after, _) in zip(ring_events, ring_events[1:]):
            gap = CHECK_GAP if header == EVENT_READ_CHECK else RING_GAP
            if 0 < after - before < gap:
                problems.append('events at %d and %d closer than %d cycles' % (before, after, gap))

        # A commit that the core holds back may meet a ring reset if the hold lasts from well before
        # the reset until well after it, so that the exact cycles do not matter. A dropped transfer
        # was held from its arrival, since the model loads it as soon as the other bank is free.
        dropped = set()
        for commit, arrival, reset, holding in model.dropped_transfers:
            dropped.add(commit)
            if reset < arrival + HOLD_MARGIN:
                problems.append('ring reset at %d before the commit at %d reaches the core'
                                % (reset, commit))
            if max((iv.finish_cycle for iv in holding), default=-1) < reset + HOLD_MARGIN:
                problems.append('the hold of the commit at %d ends next to the ring reset' % commit)

        for index, kind in model.live_changes:
            if index == 0:
                continue
            hit = inside(starts, index, index + LIVE_WINDOW)
            if hit:
                problems.append('%s at %d: block start at %d' % (kind, index, hit[0]))
            if kind == 'partition':
                hit = inside(reads, index, index + LIVE_WINDOW)
                if hit:
                    problems.append('partition write at %d: read at %d' % (index, hit[0]))
        for index, waiting in model.commit_states:
            if index > 0 and waiting and index not in dropped:
                problems.append('commit at %d must wait for the other bank' % index)

        for index, packet in self.events:
            header = packet >> 16
            if header == EVENT_CORE_RESET:
                end = index + (packet & 0xFFFF) + RESET_SYNC_EDGES
                if end >= len(self.lines) or not self.lines[end][0]:
                    problems.append('no symbol at line %d after the core reset' % end)

                # The resend time is not modelled to the cycle, so only the tail of a block cut
                # by the reset may come before the first data symbol of the quiet window.
                data_seen = False
                for line in range(end, min(end + QUIET_AFTER_RESET, len(self.lines))):
                    valid, pilot = self.lines[line][0], self.lines[line][1]
                    if valid and not pilot:
                        data_seen = True
                    if valid and pilot and data_seen:
                        problems.append('pilot at line %d within %d cycles of reset end'
                                        % (line, QUIET_AFTER_RESET))
                        break
                for other, _ in model.live_changes:
                    if index - LIVE_WINDOW <= other <= end + QUIET_AFTER_RESET and other > 0:
                        problems.append('live change at %d next to the core reset' % other)
            if header == EVENT_RING_RESET:
                for other, _ in model.live_changes:
                    if index - LIVE_WINDOW <= other <= index and other > 0 and other not in dropped:
                        problems.append('live change at %d before the ring reset' % other)
        if problems:
            raise CaseError('%s: %s' % (self.name, '; '.join(problems)))

    # FILES

    def write(self, directory):
        model = self.model
        prefix = os.path.join(directory, self.name)
        with open(prefix + '.stim.hex', 'w') as out:
            for valid, pilot, word, ready in self.lines:
                value = (ready << 82) | (pilot << 81) | (valid << 80) | word
                out.write('%022x\n' % value)
        with open(prefix + '.evt.hex', 'w') as out:
            for index, packet in self.events:
                out.write('%012x\n' % ((index << 24) | packet))
        with open(prefix + '.exp.hex', 'w') as out:
            for beat in model.beats:
                out.write('%024x\n' % beat)
        with open(prefix + '.len.hex', 'w') as out:
            out.write('%x\n%x\n%x\n' % (len(self.lines), len(model.beats), model.split))
            tracking = self.tracking_line()
            if tracking is not None:
                out.write('%x\n' % tracking)

    # The LMS tracks on data errors from the block after the one that acquired. The testbench
    # times that block's first pilot symbol.
    def tracking_line(self):
        acquired = None
        for record in self.model.slots:
            if acquired is None:
                if record.acquired:
                    acquired = (record.epoch, record.interval)
            elif (record.epoch, record.interval) != acquired and record.slot == 0:
                return record.line
        return None

    # FIGURES

    def decision_errors(self, select):
        errors = 0
        count = 0
        for record in self.model.slots:
            if record.pilot or not select(record):
                continue
            sent = self.sent[record.line]
            for stream in range(4):
                count += 1
                level_i, level_q = record.levels[stream]
                if level_i != sent[stream].real or level_q != sent[stream].imag:
                    errors += 1
        return errors, count

    def pilot_error_peaks(self, epoch=None):
        peaks = {}
        for record in self.model.slots:
            if not record.pilot or (epoch is not None and record.epoch != epoch):
                continue
            key = (record.epoch, record.interval)
            peak = max(abs(e) for pair in record.errors for e in pair)
            peaks[key] = max(peaks.get(key, 0), peak)
        return [peaks[key] for key in sorted(peaks)]

    def acquired_at(self, epoch):
        blocks = [block for number, block, _ in self.model.acquisitions if number == epoch]
        return blocks[0] if blocks else None

    def pilot_neighbours(self, epoch=None, first_block=0):
        """Decision errors after acquisition next to a pilot block and on the other data slots."""
        def next_to_pilots(record):
            return record.slot == record.block_length or record.slot == record.length - 1

        def selected(record):
            return (record.acquired and record.interval >= first_block
                    and (epoch is None or record.epoch == epoch))

        near = self.decision_errors(lambda record: selected(record) and next_to_pilots(record))
        rest = self.decision_errors(lambda record: selected(record) and not next_to_pilots(record))
        near_rate = near[0] / near[1] if near[1] else 0.0
        rest_rate = rest[0] / rest[1] if rest[1] else 0.0
        text = ('decision errors after acquisition next to pilot blocks %.2e (%d of %d), '
                'elsewhere %.2e (%d of %d)' % (near_rate, near[0], near[1], rest_rate, rest[0],
                                               rest[1]))
        spread = math.sqrt(rest_rate * (1 - rest_rate) / max(near[1], 1) + 1e-12)
        worse = near[1] > 0 and near_rate - rest_rate > 3 * spread + 0.01
        return text, worse, near[1]


# CHANNELS

def standard_channel(seed, isi=POST_CURSOR):
    return Channel(seed, matrix=los_matrix(0.5), isi=isi, snr_db=40.0, phase_step=0.0003)


def ramp_set():
    """Linear interpolation towards block j+1; bins scale with the spacing, so one ramp suits all."""
    return [0] * 16, [8 * b for b in range(16)], [0] * 16


def require_acquisition(case, epoch=0):
    block = case.acquired_at(epoch)
    if block is None:
        raise CaseError('%s: the link did not acquire' % case.name)
    return block


def check_neighbours(case, epoch=None, first_block=0):
    text, worse, near_count = case.pilot_neighbours(epoch, first_block)
    print('%s: %s' % (case.name, text))
    if near_count == 0:
        raise CaseError('%s: no decisions next to pilot blocks after acquisition' % case.name)
    if worse:
        raise CaseError('%s: decisions next to the pilots are worse than the rest' % case.name)


# CASES

def case_workload():
    channel = standard_channel(11)
    case = Case('workload', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT] * 4)
    case.data(5)
    for _ in range(WORKLOAD_INTERVALS):
        case.interval(32)
    return case


def report_workload(case):
    block = require_acquisition(case)
    settled = block + SETTLE_BLOCKS
    errors, count = case.decision_errors(lambda record: record.acquired)
    rate = errors / count if count else 1.0
    tracking_errors, tracking_count = case.decision_errors(lambda record: record.interval >= settled)
    tracking_rate = tracking_errors / tracking_count if tracking_count else 1.0
    print('workload: acquired at block %d; symbol error rate from block %d on %.2e (%d of %d), '
          'from acquisition on %.2e (%d of %d); %d clipped lanes'
          % (block, settled, tracking_rate, tracking_errors, tracking_count, rate, errors, count,
             case.channel.clipped))
    if block > ACQUIRE_WITHIN:
        raise CaseError('workload: acquired at block %d, after block %d' % (block, ACQUIRE_WITHIN))
    if tracking_count < 20000:
        raise CaseError('workload: only %d symbols tracked' % tracking_count)
    if tracking_rate >= 1e-3:
        raise CaseError('workload: symbol error rate %.2e not below 1e-3' % tracking_rate)


def case_isi32():
    channel = standard_channel(34, isi=STRONG_POST_CURSOR)
    case = Case('isi32', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT] * 4)
    case.data(3)
    for _ in range(ISI_INTERVALS):
        case.interval(32)
    return case


def report_isi32(case):
    block = require_acquisition(case)
    settled = block + SETTLE_BLOCKS
    errors, count = case.decision_errors(lambda record: record.interval >= settled)
    print('isi32: acquired at block %d; decision errors from block %d on %d of %d'
          % (block, settled, errors, count))
    if not count or errors / count >= ISI_ERROR_LIMIT:
        raise CaseError('isi32: the post-cursor is not equalized from block %d on' % settled)
    check_neighbours(case, first_block=settled)


def spacing_case(name, plan):
    channel = standard_channel(13)
    case = Case(name, channel)
    case.configure(2, ramp_set())
    case.data(4)
    for spacing, commits in plan:
        if commits:
            case.pilots(4)
            case.data(20)
            for code in commits:
                case.commit(staged=[(TOP_SPACING, code)])
            case.data(spacing - 20)
        else:
            case.interval(spacing)
    return case


# The first commit of spacing_before loads a set for spacing 64, and the second replaces it before
# any block start, so no interval ever uses it.
def case_spacing_before():
    plan = [(128, ())] * 3 + [(128, (1, 0))] + [(128, ())] * 2 + [(32, ())] * 6
    return spacing_case('spacing_before', plan)


def case_spacing_at():
    plan = [(128, ())] * 3 + [(128, (0,))] + [(32, ())] * 7
    return spacing_case('spacing_at', plan)


def case_spacing_after():
    plan = [(128, ())] * 3 + [(32, ())] * 3 + [(32, (0,))] + [(32, ())] * 5
    return spacing_case('spacing_after', plan)


def report_spacing(case):
    intervals = case.model.intervals
    tags = [(iv.number, iv.tag, iv.spacing, len(iv.slots)) for iv in intervals]
    print('%s: intervals (number, bank, spacing code, slots): %s' % (case.name, tags))
    if any(iv.spacing not in (0, 2) for iv in intervals) or intervals[-1].spacing != 0:
        raise CaseError('%s: an interval uses a set other than the first and the last' % case.name)


def case_cadence():
    channel = standard_channel(12)
    case = Case('cadence', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT] * 4)
    case.data(6)
    for _ in range(FULL_ACQUISITION_BLOCKS):
        case.interval(32)
    for _ in range(SHORT_ACQUISITION_BLOCKS):
        case.interval(32, pilots=3)
    case.pilots(4)
    case.data(10)
    case.repeat_symbol()
    case.data(22)
    case.interval(28)
    case.interval(32)
    case.interval(140)
    case.pilots(4)
    for _ in range(2):
        case.interval(32)
    case.short_blocks(SHORT_BLOCKS)
    for _ in range(6):
        case.interval(32)
    for _ in range(LATE_INTERVALS):
        case.late_interval(32, LATE_PAUSE)
    return case


def report_cadence(case):
    model = case.model
    lengths = [len(iv.slots) for iv in model.intervals]
    closes = [iv.close_cycle for iv in model.intervals if iv.closed]
    closest = min(b - a for a, b in zip(closes, closes[1:]))
    print('cadence: interval lengths %s' % lengths)
    print('cadence: dropped for cadence %d, over 132 slots %d, before the first block %d, with 16 '
          'intervals held %d (%d block starts refused, %d decided by a read-out in the cycle '
          'before); at most %d intervals held; closest block closes %d cycles apart'
          % (len(model.cadence_drops), len(model.cap_drops), len(model.start_drops),
             len(model.hold_drops), len(model.refused_starts), model.hold_close_calls,
             model.most_held, closest))
    if len(model.cadence_drops) != 1 or len(model.cap_drops) != 12:
        raise CaseError('cadence: unexpected drops')
    if model.most_held != 16 or not model.refused_starts:
        raise CaseError('cadence: the short blocks did not fill the 16 intervals')
    if closest != 4:
        raise CaseError('cadence: no block closes four cycles after the one before')
    block = require_acquisition(case)
    length = model.intervals[block].block_length
    print('cadence: acquired at block %d, a block of %d pilots' % (block, length))
    if length == 4:
        raise CaseError('cadence: acquisition was not judged at the data slot after a short block')

    first_reads = {record.interval: record.cycle for record in model.slots if record.slot == 0}
    ready = {iv.number: model.intervals[iv.number + 2].close_cycle + READY_DELAY
             for iv in model.intervals[:-2]}
    prompt = sum(1 for number, cycle in ready.items() if first_reads.get(number) == cycle)
    print('cadence: %d intervals read from the cycle in which they became ready' % prompt)
    if prompt < LATE_INTERVALS - 3:
        raise CaseError('cadence: too few reads start in the cycle their interval became ready')


def case_backpressure():
    channel = standard_channel(15)
    case = Case('backpressure', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT + 1] * 4)
    case.data(3)
    for _ in range(8):
        case.interval(32)
    case.long_stall = (case.now, 700)
    for _ in range(16):
        case.interval(32)
    case.short_stall = (case.now, 300)
    for _ in range(7):
        case.interval(32)
    case.ready_low(*case.long_stall)
    case.ready_low(*case.short_stall)
    return case


def report_backpressure(case):
    reads = [record.cycle for record in case.model.slots if not record.pilot]

    def sliced(start, length):
        return sum(1 for cycle in reads if start - 12 <= cycle < start + length)

    long_count = sliced(*case.long_stall)
    short_count = sliced(*case.short_stall)
    print('backpressure: about %d data slots sliced in the %d-cycle stall, %d in the %d-cycle '
          'stall (256 fit)' % (long_count, case.long_stall[1], short_count, case.short_stall[1]))
    if long_count < 256 + 20 or short_count > 256 - 40:
        raise CaseError('backpressure: stalls do not straddle the buffer size')


def case_core_reset():
    channel = standard_channel(16)
    case = Case('core_reset', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT] * 4)
    case.data(3)
    for _ in range(ACQUISITION_INTERVALS):
        case.interval(32)
    case.pilots(4)
    case.data(10)
    case.partition_writes([(4, PART_FREEZE, 1)], 32)
    case.data(22)
    for _ in range(4):
        case.interval(32)
    case.pilots(4)
    case.data(12)
    case.core_reset(pilots_after=2)
    for _ in range(4):
        case.interval(32)
    case.pilots(4)
    case.data(10)
    case.partition_writes([(4, PART_FREEZE, 0)], 32)
    case.data(22)
    for _ in range(ACQUISITION_INTERVALS + 5):
        case.interval(32)
    return case


def report_core_reset(case):
    model = case.model
    after = case.pilot_error_peaks(epoch=1)
    before_block = require_acquisition(case, 0)
    after_block = require_acquisition(case, 1)
    if before_block >= ACQUISITION_INTERVALS:
        raise CaseError('core_reset: acquired at block %d, after FREEZE was set' % before_block)
    print('core_reset: split at beat %d of %d; %d symbols dropped in the reset and before the '
          'resend, %d before the first block after it; acquired at block %d before it and block %d '
          'after it; peak pilot error per block after it: first %s, last %s'
          % (model.split, len(model.beats), len(model.reset_drops), len(model.start_drops),
             before_block, after_block, after[:3], after[-3:]))
    if model.split == 0 or model.split == len(model.beats):
        raise CaseError('core_reset: no beats on one side of the reset')
    if not after or min(after[-3:]) >= min(after[:3]) // 2:
        raise CaseError('core_reset: the lanes did not separate after the reset')
    check_neighbours(case, epoch=1)


def case_ring_reset():
    channel = standard_channel(17)
    case = Case('ring_reset', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT + 1] * 4)
    case.data(3)
    for _ in range(10):
        case.interval(32)
    case.pilots(4)
    case.data(8)
    case.ring_reset([(0, TOP_SPACING), (0, TOP_LIVE_SPACING), (0, TOP_STATUS),
                     (1, PART_MU_SHIFT), (1, PART_LIVE)])
    case.data(24)
    for _ in range(12):
        case.interval(32)
    return case


def case_half_set():
    channel = standard_channel(18)
    case = Case('half_set', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT + 1] * 4)
    case.data(3)
    for _ in range(6):
        case.interval(32)
    staged = [(TOP_SPACING, 1)] + [(TOP_C1 + b, 100 - 8 * b) for b in range(0, 16, 4)]
    for number, (address, value) in enumerate(staged):
        case.ring(0, address, value, index=case.now + 10 + number * RING_GAP)
    for _ in range(12):
        case.interval(32)
    case.pilots(4)
    case.reset_cycle = case.core_reset_pulse()
    for _ in range(12):
        case.interval(32)
    return case


def report_half_set(case):
    model = case.model
    live = model.banks[model.intervals[-1].tag]
    print('half_set: after the reset the live set has spacing code %d and C1 %s'
          % (live.spacing, live.c1[:4]))
    if live.spacing != 0:
        raise CaseError('half_set: the staged set became live')

    # Without the reset, the reset cycle would issue a read a few cycles after a block close.
    trial = MeqModel(case.taps)
    trial.run([tuple(line) for line in case.lines],
              [event for event in case.events if event[1] >> 16 != EVENT_CORE_RESET])
    closes = [iv.close_cycle for iv in trial.intervals
              if iv.closed and iv.close_cycle < case.reset_cycle]
    since_close = case.reset_cycle - max(closes)
    print('half_set: one-cycle core reset in cycle %d, %d cycles after a block close, %s'
          % (case.reset_cycle, since_close,
             'in place of a read' if case.reset_cycle in trial.read_cycles else 'with no read due'))
    if case.reset_cycle not in trial.read_cycles or since_close > PULSE_CLOSE_WINDOW:
        raise CaseError('half_set: the reset does not meet a read just after a block close')


def case_freeze():
    channel = standard_channel(19)
    case = Case('freeze', channel)
    case.configure(0, channel.wiener_set(0), mu=[STEP_SHIFT] * 4)
    case.data(3)
    for _ in range(ACQUISITION_INTERVALS):
        case.interval(32)
    case.pilots(4)
    case.data(10)
    case.partition_writes([(hop, PART_FREEZE, 1) for hop in range(1, 5)], 32)
    case.data(22)
    for _ in range(5):
        case.interval(32)
    case.pilots(4)
    case.data(10)
    case.partition_writes([(hop, PART_FREEZE, 0) for hop in range(1, 5)]
                          + [(1, PART_MU_SHIFT, STEP_SHIFT + 1), (2, PART_MU_SHIFT, STEP_SHIFT + 1),
                             (3, PART_MU_SHIFT, RESET_MU_SHIFT), (4, PART_MU_SHIFT, RESET_MU_SHIFT)],
                          32)
    case.data(22)
    for _ in range(8):
        case.interval(32)
    return case


def report_freeze(case):
    block = require_acquisition(case)
    peaks = case.pilot_error_peaks()
    print('freeze: acquired at block %d; peak pilot error per block %s' % (block, peaks))
    if block >= ACQUISITION_INTERVALS:
        raise CaseError('freeze: acquired at block %d, after FREEZE was set' % block)
    check_neighbours(case)


def held_set():
    """Staged writes of a set that must never load: spacing 32 and heavy weights in the last bin."""
    return [(TOP_SPACING, 0), (TOP_C0 + 15, 127), (TOP_C1 + 15, 127), (TOP_C2 + 15, 127)]


def case_held_transfer():
    channel = Channel(20, matrix=los_matrix(0.5), isi=POST_CURSOR, snr_db=40.0,
                      phase_step=HELD_PHASE_STEP)
    case = Case('held_transfer', channel)
    case.configure(1)
    case.data(4)
    for _ in range(HELD_INTERVALS):
        case.interval(64)

    # The same set again goes to the free bank at once and is live from the next block start.
    case.pilots(4)
    case.data(20)
    case.commit()
    case.data(44)

    # The intervals before that block start keep the other bank until blocks after the pause
    # close, so the core holds the next commit back through the pause and the ring reset.
    case.pilots(4)
    case.data(20)
    for address, value in held_set():
        case.ring(0, address, value)
        case.idle(RING_GAP)
    case.ring(0, TOP_COMMIT, 1)
    case.idle(RING_GAP)
    case.read_check(TOP_COMMIT, 1)
    case.idle(CHECK_GAP)
    case.ring_reset([])
    case.idle(RING_GAP)
    for address, value in ((TOP_COMMIT, 0), (TOP_SPACING, RESET_SPACING),
                           (TOP_COMMITTED_SPACING, RESET_SPACING), (TOP_LIVE_SPACING, 1)):
        case.read_check(address, value)
        case.idle(CHECK_GAP)
    case.data(44)
    for _ in range(HELD_INTERVALS + 4):
        case.interval(64)
    case.idle(RING_GAP)
    case.read_check(TOP_LIVE_SPACING, 1)
    case.idle(CHECK_GAP)
    case.read_check(TOP_COMMIT, 0)
    case.idle(CHECK_GAP)
    return case


def report_held_transfer(case):
    model = case.model
    if len(model.dropped_transfers) != 1:
        raise CaseError('held_transfer: %d transfers dropped, not one' % len(model.dropped_transfers))
    commit, _, reset, holding = model.dropped_transfers[0]
    freed = max(iv.finish_cycle for iv in holding)
    later_starts = [start for start in model.block_starts if start > freed]
    print('held_transfer: commit at %d held back by intervals %s, ring reset at %d, bank free '
          'from %d, %d block starts after it'
          % (commit, [iv.number for iv in holding], reset, freed, len(later_starts)))
    if len(later_starts) < 2:
        raise CaseError('held_transfer: too few block starts after the bank is free')
    if any(iv.spacing != 1 for iv in model.intervals):
        raise CaseError('held_transfer: an interval uses the dropped set')

    # Without the ring reset the held set loads once the bank is free, and the beats must show it.
    trial = MeqModel(case.taps)
    trial.run([tuple(line) for line in case.lines],
              [event for event in case.events if event[1] >> 16 != EVENT_RING_RESET])
    differ = sum(1 for a, b in zip(trial.beats, model.beats) if a != b)
    print('held_transfer: had the set loaded, %d of %d beats would differ' % (differ, len(model.beats)))
    if differ < 64:
        raise CaseError('held_transfer: fewer beats than one interval tell whether the held set loaded')


def case_input_gaps():
    channel = Channel(21, matrix=los_matrix(0.5), isi=POST_CURSOR, snr_db=40.0,
                      phase_step=GAP_PHASE_STEP)
    case = Case('input_gaps', channel)
    case.configure(0, ramp_set())
    gaps = random.Random(21)
    case.data(3)
    for _ in range(GAP_INTERVALS):
        case.pilots(4)
        for _ in range(32):
            case.symbol(False, channel.random_symbols(), gap=2 if gaps.random() < GAP_CHANCE else 1)
    return case


def report_input_gaps(case):
    """Counts reads that come three or more cycles after the read of the slot before, so that a
    slot waits for its read while the next one is ready, and whose phase differs from the next's."""
    model = case.model
    slips = 0
    telling = [0] * ANTENNAS
    for before, record in zip(model.slots, model.slots[1:]):
        if record.interval != before.interval or record.cycle - before.cycle < 3:
            continue
        interval = model.intervals[record.interval]
        if record.slot + 1 >= len(interval.slots):
            continue
        slips += 1
        pilot_set = model.banks[interval.tag]
        phases = model._interval_phases(record.interval)
        for antenna in range(ANTENNAS):
            here = slot_phase(phases[antenna], pilot_set, record.slot)
            if here != slot_phase(phases[antenna], pilot_set, record.slot + 1):
                telling[antenna] += 1
    print('input_gaps: %d reads slip behind a gap, of which %s per antenna have a phase other than '
          'the next slot\'s' % (slips, telling))
    if min(telling) < SLIPS_NEEDED:
        raise CaseError('input_gaps: too few slipped reads where the next slot has another phase')


def case_clean_start():
    """A link with no coupling, no post-cursor and a high SNR, so that the reset weights slice
    it without error from the first block, with the reset spacing of 128 data symbols."""
    channel = Channel(40, matrix=np.eye(ANTENNAS), isi=0.0, snr_db=40.0, phase_step=0.0003)
    case = Case('clean_start', channel)
    case.configure(RESET_SPACING, channel.wiener_set(RESET_SPACING), mu=[STEP_SHIFT] * 4)
    case.data(3)
    for _ in range(CLEAN_INTERVALS):
        case.interval(128)
    return case


def report_clean_start(case):
    """The link must acquire at its fourth block although a data window closed clear before the
    second block's verdict and every block is clean. Two checked reads of STATUS are added, one
    after the third block's verdict (not acquired) and one after the fourth's (acquired), and the
    model is run again with them."""
    model = case.model
    block = require_acquisition(case)
    if block != ACQUIRE_BLOCKS - 1:
        raise CaseError('clean_start: acquired at block %d, not at block %d' % (block, ACQUIRE_BLOCKS - 1))
    verdicts = {}
    for record in model.slots:
        if record.pilot and record.slot == 3 and record.epoch == 0:
            verdicts.setdefault(record.interval, record.cycle)
    counts = [count for epoch, _, count in model.block_counts if epoch == 0][:ACQUIRE_BLOCKS]
    clear = [cycle for epoch, cycle, window in model.window_history
             if epoch == 0 and max(window) <= DATA_COUNT]
    print('clean_start: verdicts at cycles %s, pilot errors per block %s, first clear data window '
          'at cycle %s; acquired at block %d'
          % ([verdicts[n] for n in range(ACQUIRE_BLOCKS)], counts, clear[0] if clear else None, block))
    if sum(counts) > ACQUIRE_COUNT or not clear or clear[0] >= verdicts[1]:
        raise CaseError('clean_start: the blocks before the fourth are not clean, or no data window '
                        'closed clear before the second verdict')

    before = verdicts[ACQUIRE_BLOCKS - 2] + VERDICT_READ_LEAD
    after = max(verdicts[ACQUIRE_BLOCKS - 1] + VERDICT_READ_LEAD, before + CHECK_GAP)
    if verdicts[ACQUIRE_BLOCKS - 1] - before < RING_GAP:
        raise CaseError('clean_start: too few cycles for a checked read between the last two verdicts')
    for line, value in ((before, STATUS_CONFIG_VALID),
                        (after, STATUS_CONFIG_VALID | STATUS_ACQUIRED)):
        case.events.append((line, (EVENT_READ_CHECK << 16) | (TOP_STATUS << 8) | value))
    case.run(case.taps)
    if case.acquired_at(0) != block:
        raise CaseError('clean_start: the reads moved the acquisition')


CASES = (
    (case_workload, report_workload),
    (case_isi32, report_isi32),
    (case_spacing_before, report_spacing),
    (case_spacing_at, report_spacing),
    (case_spacing_after, report_spacing),
    (case_cadence, report_cadence),
    (case_backpressure, report_backpressure),
    (case_core_reset, report_core_reset),
    (case_ring_reset, None),
    (case_half_set, report_half_set),
    (case_freeze, report_freeze),
    (case_held_transfer, report_held_transfer),
    (case_input_gaps, report_input_gaps),
    (case_clean_start, report_clean_start),
)


def main():
    parser = argparse.ArgumentParser(description='Write the test cases into tests/cases.')
    parser.add_argument('--taps', type=int, default=DEFAULT_TAPS)
    parser.add_argument('--only', nargs='*', help='case names to write')
    parser.add_argument('--out', default=CASE_DIR)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    total = 0
    failed = []
    for build, report in CASES:
        case = build()
        if options.only and case.name not in options.only:
            continue
        try:
            case.run(options.taps)
            if report is not None:
                report(case)
        except CaseError as error:
            print('FAIL %s' % error)
            failed.append(case.name)
            continue
        case.write(options.out)
        total += len(case.lines)
        print('%s: %d stimulus lines, %d beats, split %d'
              % (case.name, len(case.lines), len(case.model.beats), case.model.split))
    print('total %d stimulus lines' % total)
    if failed:
        print('failed: %s' % ' '.join(failed))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
