import math
import random
import sys

import numpy as np

from channel import (Channel, los_matrix, near_diagonal_matrix, pilot_levels, spread_los_matrix,
                     wiener_coefficients)
from meq_model import (ACQUIRE_BLOCKS, ACQUIRE_COUNT, ACQUIRE_LIMIT, ANTENNAS, DATA_COUNT,
                       DATA_LIMIT, DATA_WINDOW, MAX_INTERVALS, PART_MU_SHIFT, SINE_TABLE, STREAMS,
                       TOP_C0, TOP_C1, TOP_C2, MeqModel, cordic_angle, decision, derotate, lms_step,
                       pack_lanes, pilot_phase, sin_cos)

TURN = 4096


def phase_distance(a, b):
    difference = (a - b) % TURN
    return min(difference, TURN - difference)


def check_cordic(generator):
    worst = 0
    for _ in range(20000):
        angle = generator.uniform(-math.pi, math.pi)
        radius = generator.uniform(800, 4000)
        z_i = int(round(radius * math.cos(angle)))
        z_q = int(round(radius * math.sin(angle)))
        expected = math.atan2(z_q, z_i) / (2 * math.pi) * TURN
        worst = max(worst, phase_distance(cordic_angle(z_i, z_q), expected))
    # the rounded angle table and the last step's residue allow about 3.3 units
    assert worst <= 4, 'CORDIC off by %.2f phase units' % worst
    return worst


def check_sine_table():
    assert len(SINE_TABLE) == 256 and min(SINE_TABLE) >= 0 and max(SINE_TABLE) <= 1023
    assert all(a <= b for a, b in zip(SINE_TABLE, SINE_TABLE[1:]))
    worst = 0
    for phase in range(TURN):
        sine, cosine = sin_cos(phase)
        centre = 2 * math.pi * ((phase & ~3) + 2) / TURN
        worst = max(worst, abs(sine - 512 * math.sin(centre)), abs(cosine - 512 * math.cos(centre)))
    assert worst < 1.0, 'sine table off by %.2f' % worst
    return worst


def check_derotator(generator):
    worst = 0
    for _ in range(5000):
        r_i = generator.randint(-512, 511)
        r_q = generator.randint(-512, 511)
        phase = generator.randrange(TURN)
        x_i, x_q = derotate(r_i, r_q, phase)
        centre = 2 * math.pi * ((phase & ~3) + 2) / TURN
        rotated = 2 * complex(r_i, r_q) * complex(math.cos(centre), -math.sin(centre))
        worst = max(worst, abs(x_i - rotated.real), abs(x_q - rotated.imag))
    assert worst < 4.5, 'derotator off by %.2f' % worst
    return worst


def check_slicer():
    for level in range(-31, 32, 2):
        for offset in range(-15, 16):
            assert decision(16 * level + offset) == level
    assert decision(10 ** 5) == 31 and decision(-10 ** 5) == -31


def check_lms_step():
    # error (300, -5) clamps to (127, -5) and regressor (-1, 33) shortens to (-1, 2)
    cases = ((0, -137, -249), (1, -68, -124), (6, -2, -4))
    for mu, update_i, update_q in cases:
        result = lms_step(np.int64(300), np.int64(-5), np.int64(-1), np.int64(33), np.int64(mu))
        assert (int(result[0]), int(result[1])) == (update_i, update_q), (mu, result)
    result = lms_step(np.int64(-2000), np.int64(2000), np.int64(-2048), np.int64(2047), np.int64(6))
    assert (int(result[0]), int(result[1])) == (506, -2), result


def check_pilot_phase():
    for antenna in range(ANTENNAS):
        for turn in range(0, TURN, 97):
            rotation = complex(math.cos(2 * math.pi * turn / TURN), math.sin(2 * math.pi * turn / TURN))
            pilots = []
            for position in range(4):
                value = 8 * pilot_levels(position)[antenna] * rotation
                pilots.append((int(round(value.real)), int(round(value.imag))))
            assert phase_distance(pilot_phase(pilots, antenna), turn) <= 4


def check_wiener():
    c0, c1, c2 = wiener_coefficients(1, 1e-6, 1e-9)
    assert abs(c0[0]) <= 2 and abs(c2[0]) <= 2 and c1[0] <= 2
    assert 100 <= c1[15] <= 128, 'late bins should lean on block j+1'
    flat = wiener_coefficients(1, 1e-12, 1.0)
    assert all(31 <= value <= 33 for values in flat for value in values), 'noise only: equal weights'


# STIMULUS

def stream(channel, blocks, spacing, pilots=4, lead_pilots=0, lead_data=0, sent=None):
    lines = []

    def send(pilot, levels):
        if sent is not None and not pilot:
            sent[len(lines)] = levels
        lines.append((1, int(pilot), pack_lanes(channel.transmit(levels)), 1))
        lines.append((0, 0, 0, 1))

    for position in range(4 - lead_pilots, 4):
        send(True, pilot_levels(position))
    for _ in range(lead_data):
        send(False, channel.random_symbols())
    for _ in range(blocks):
        for position in range(pilots):
            send(True, pilot_levels(position))
        for _ in range(spacing):
            send(False, channel.random_symbols())
    return lines


def run_stream(lines, mu=None, taps=2, coefficients=None):
    events = [(0, 0x000000), (0, 0x000101)]
    if coefficients is not None:
        events[1:1] = [(0, ((base + bin_index) << 8) | (value & 0xFF))
                       for base, values in zip((TOP_C0, TOP_C1, TOP_C2), coefficients)
                       for bin_index, value in enumerate(values)]
    if mu is not None:
        events += [(0, ((antenna + 1) << 16) | (PART_MU_SHIFT << 8) | mu)
                   for antenna in range(ANTENNAS)]
    model = MeqModel(taps)
    model.run(lines, events)
    return model


# READ SCHEDULE

def check_schedule():
    channel = Channel(1, matrix=los_matrix(0.5), snr_db=40.0)
    lines = stream(channel, 12, 32, lead_pilots=2, lead_data=3)
    model = run_stream(lines)

    # The two pilots before the first data symbol are the tail of a block and start none.
    assert [line // 2 for line in model.start_drops] == list(range(5)), model.start_drops
    valid_cycles = {line + 1 for line, entry in enumerate(lines) if entry[0]}
    reads = [record.cycle for record in model.slots]
    assert not valid_cycles.intersection(reads), 'read in a cycle with sym_valid'
    assert all(b - a >= 2 for a, b in zip(reads, reads[1:])), 'reads in consecutive cycles'
    steady = [record for previous, record in zip(model.slots, model.slots[1:])
              if record.cycle - previous.cycle == 2 and record.serial >= 12]
    assert steady and all(record.serial - record.newest_update == 6 for record in steady
                          if all(model.slots[record.serial - k].cycle == record.cycle - 2 * k
                                 for k in range(1, 7)))
    assert len(model.beats) == 10 * 32
    return len(reads)


# PILOT TRAINING

def delayed_taps_moved(model, tap):
    return model.weight_i[:, :, tap].any() or model.weight_q[:, :, tap].any()


def check_pilot_training():
    # Before acquisition only pilot errors are sent, so a delayed tap moves only through a
    # pilot whose delayed regressor is a data slot.
    channel = Channel(2, matrix=los_matrix(0.5), isi=0.05, snr_db=40.0)
    model = run_stream(stream(channel, 8, 32, lead_data=2), mu=4)
    assert not model.acquisitions
    assert delayed_taps_moved(model, 1), 'the pilot at position 0 left the delay-one taps alone'
    assert model.weight_q[:, :, 0].any(), 'pilot slots left the delay-zero taps alone'

    # blocks with no data between them: every delayed regressor is a pilot
    channel = Channel(2, matrix=los_matrix(0.5), isi=0.05, snr_db=40.0)
    model = run_stream(stream(channel, 12, 0, lead_data=2), mu=4)
    assert len(model.slots) > 24 and all(record.pilot for record in model.slots)
    assert not delayed_taps_moved(model, 1), 'a pilot regressor trained a delay-one tap'

    # One pilot and one data symbol per block, so with three taps the delay-two regressor of
    # every pilot is a pilot. The noise keeps the link from acquiring on these short blocks.
    channel = Channel(2, matrix=los_matrix(0.5), isi=0.05, snr_db=10.0)
    model = run_stream(stream(channel, 20, 1, pilots=1, lead_data=2), mu=4, taps=3)
    assert not model.acquisitions
    assert delayed_taps_moved(model, 1), 'a data regressor left the delay-one taps alone'
    assert not delayed_taps_moved(model, 2), 'a pilot regressor trained a delay-two tap'


# ACQUISITION

def check_acquisition():
    channel = Channel(3, matrix=los_matrix(0.5), isi=0.02, snr_db=40.0, phase_step=0.0003)
    model = run_stream(stream(channel, 80, 32, lead_data=2), mu=4)
    assert model.acquisitions, 'no acquisition'

    # Recount the blocks and the data windows from the slot records. A block is judged at its
    # fourth pilot with the window that closed before that slot.
    counts = {}
    windows = []
    clear_at = {}
    window = [0] * STREAMS
    data_slots = 0
    for record in model.slots:
        if record.pilot:
            wrong = sum(1 for pair in record.errors for e in pair if abs(e) > ACQUIRE_LIMIT)
            counts[record.interval] = counts.get(record.interval, 0) + wrong
            if record.slot == 3:
                clear_at[record.interval] = bool(windows) and windows[-1] <= DATA_COUNT
            continue
        for index, (level_i, level_q) in enumerate(record.levels):
            y_i, y_q = record.soft[index]
            window[index] += int(abs(16 * level_i - y_i) > DATA_LIMIT) + int(abs(16 * level_q - y_q) > DATA_LIMIT)
        data_slots += 1
        if data_slots % DATA_WINDOW == 0:
            windows.append(max(window))
            window = [0] * STREAMS
    assert [max(counts) for _, _, counts in model.window_history][:len(windows)] == windows
    judged = [counts[number] for number in sorted(counts)]
    first = next(block for block in range(ACQUIRE_BLOCKS - 1, len(judged))
                 if sum(judged[block - ACQUIRE_BLOCKS + 1:block + 1]) <= ACQUIRE_COUNT
                 and clear_at[block])
    assert model.acquisitions[0][1] == first, (model.acquisitions, judged)

    # the pilot count alone would have let the link acquire earlier
    pilot_first = next(block for block in range(ACQUIRE_BLOCKS - 1, len(judged))
                       if sum(judged[block - ACQUIRE_BLOCKS + 1:block + 1]) <= ACQUIRE_COUNT)
    assert pilot_first < first, (pilot_first, first)

    # the data slot right after the judging pilot is the first one that sends its error
    flags = [(record.interval, record.slot, record.acquired) for record in model.slots]
    first_on = next(index for index, (_, _, on) in enumerate(flags) if on)
    assert flags[first_on][:2] == (first, 4), flags[first_on]
    return first, pilot_first, judged[first - ACQUIRE_BLOCKS + 1:first + 1]


# DECISIONS AFTER ACQUISITION

AFTER_BLOCKS = 20
WRONG_AXES = 16             # of every 128 data axes of a stream


def check_post_cursor():
    """On links with a post-cursor of 0.05, the data decisions of every stream in the 20 intervals
    from the acquiring one, counted from the first slot sliced after the verdict, are wrong on at
    most 16 of every 128 axes."""
    links = [('line of sight', seed, spread_los_matrix(seed), 220) for seed in range(1, 5)]
    links += [('near diagonal', seed, near_diagonal_matrix(seed), 160) for seed in range(1, 5)]
    worst = (0.0, None)
    failed = []
    for name, seed, matrix, blocks in links:
        channel = Channel(1000 + seed, matrix=matrix, isi=0.05, snr_db=40.0, phase_step=0.002,
                          isi_angle=0.0)
        sent = {}
        lines = stream(channel, blocks, 32, lead_data=3, sent=sent)
        model = run_stream(lines, coefficients=channel.wiener_set(0))
        assert model.acquisitions, '%s %d: no acquisition in %d blocks' % (name, seed, blocks)
        block = model.acquisitions[0][1]
        assert block + AFTER_BLOCKS <= model.slots[-1].interval, \
            '%s %d: acquired at block %d, too late to count' % (name, seed, block)
        wrong = [0] * STREAMS
        axes = 0
        for record in model.slots:
            if record.pilot or not record.acquired or record.interval >= block + AFTER_BLOCKS:
                continue
            levels = sent[record.line]
            axes += 2
            for index, (level_i, level_q) in enumerate(record.levels):
                wrong[index] += int(level_i != levels[index].real) + int(level_q != levels[index].imag)
        rate = max(wrong) / axes
        print('post-cursor: %s %d acquired at block %d; wrong data axes per stream %s of %d'
              % (name, seed, block, wrong, axes))
        if rate > worst[0]:
            worst = (rate, '%s %d' % (name, seed))
        if max(wrong) * 128 > WRONG_AXES * axes:
            failed.append('%s %d' % (name, seed))
    assert not failed, 'more than %d of 128 data axes wrong after acquisition: %s' \
        % (WRONG_AXES, ', '.join(failed))
    return 128 * worst[0], worst[1]


# INTERVAL HOLD LIMIT

def check_hold_limit():
    channel = Channel(4, matrix=los_matrix(0.5), snr_db=40.0)
    lines = stream(channel, 4, 32, lead_data=2) + stream(channel, 60, 1, pilots=1) \
        + stream(channel, 4, 32)
    model = run_stream(lines)
    assert model.most_held == MAX_INTERVALS and model.refused_starts
    starts = set(model.block_starts)
    assert not starts.intersection(record.cycle for record in model.slots)
    return len(model.refused_starts), len(model.hold_drops)


def main():
    generator = random.Random(7)
    print('cordic: worst %.2f phase units' % check_cordic(generator))
    print('sine table: worst %.2f' % check_sine_table())
    print('derotator: worst %.2f' % check_derotator(generator))
    check_slicer()
    check_lms_step()
    check_pilot_phase()
    check_wiener()
    print('read schedule: %d reads checked' % check_schedule())
    check_pilot_training()
    print('acquisition: block %d (block %d on the pilot count alone), counts of the last four '
          'blocks %s' % check_acquisition())
    print('post-cursor: worst stream %.1f of 128 data axes wrong (%s)' % check_post_cursor())
    print('hold limit: %d block starts refused, %d symbols dropped' % check_hold_limit())
    print('selftest passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
