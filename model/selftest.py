import math
import random
import sys

from channel import Channel, los_matrix, pilot_levels, wiener_coefficients
from meq_model import (ANTENNAS, SINE_TABLE, MeqModel, cordic_angle, decision, derotate,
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


def check_schedule():
    channel = Channel(1, matrix=los_matrix(0.5), snr_db=40.0)
    lines = []
    for _ in range(12):
        for position in range(4):
            lines.append((1, 1, pack_lanes(channel.transmit(pilot_levels(position))), 1))
            lines.append((0, 0, 0, 1))
        for _ in range(32):
            lines.append((1, 0, pack_lanes(channel.transmit(channel.random_symbols())), 1))
            lines.append((0, 0, 0, 1))
    model = MeqModel()
    model.run(lines, [(0, 0x000000), (0, 0x000101)])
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


def main():
    generator = random.Random(7)
    print('cordic: worst %.2f phase units' % check_cordic(generator))
    print('sine table: worst %.2f' % check_sine_table())
    print('derotator: worst %.2f' % check_derotator(generator))
    check_slicer()
    check_pilot_phase()
    check_wiener()
    print('read schedule: %d reads checked' % check_schedule())
    print('selftest passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
