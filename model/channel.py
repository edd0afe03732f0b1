import math

import numpy as np

from meq_model import ANTENNAS, BIN_SHIFT_BY_CODE, HADAMARD, PILOT_LEVEL, SPACING_BY_CODE, STREAMS

LEVEL_COUNT = 32
LEVEL_POWER = 2 * (LEVEL_COUNT ** 2 - 1) / 3      # mean |s|^2 of 1024-QAM in level units
RECEIVE_SCALE = 8
LANE_LIMIT = 511


def los_matrix(gain=0.5):
    rows = np.arange(ANTENNAS)[:, None]
    columns = np.arange(STREAMS)[None, :]
    return gain * np.exp(-1j * np.pi * (rows - columns) ** 2 / 4)


def spread_los_matrix(seed, gain_spread=0.03, phase_spread=0.05):
    """The line-of-sight matrix with a random gain and phase error on every entry."""
    rng = np.random.default_rng(seed)
    gains = 1 + gain_spread * rng.standard_normal((ANTENNAS, STREAMS))
    phases = phase_spread * rng.standard_normal((ANTENNAS, STREAMS))
    return los_matrix() * gains * np.exp(1j * phases)


def near_diagonal_matrix(seed, coupling=0.08, gain_spread=0.05, phase_spread=0.3):
    """Unit diagonal with gain and phase errors, weak couplings of random phase elsewhere."""
    rng = np.random.default_rng(seed)
    gains = 1 + gain_spread * rng.standard_normal((ANTENNAS, STREAMS))
    phases = rng.uniform(-np.pi, np.pi, (ANTENNAS, STREAMS))
    diagonal = np.eye(ANTENNAS, STREAMS, dtype=bool)
    phases[diagonal] = phase_spread * rng.standard_normal(ANTENNAS)
    return np.where(diagonal, 1.0, coupling) * gains * np.exp(1j * phases)


def pilot_levels(position):
    return [PILOT_LEVEL * HADAMARD[stream][position] * (1 + 1j) for stream in range(STREAMS)]


class Channel:
    """Line-of-sight 4x4 channel with receive-chain ISI, phase noise and noise."""

    def __init__(self, seed, matrix=None, isi=0.04, snr_db=40.0, phase_step=0.002,
                 static_offset=True, isi_angle=None):
        self.rng = np.random.default_rng(seed)
        self.matrix = los_matrix() if matrix is None else np.asarray(matrix, dtype=complex)
        angles = self.rng.uniform(-np.pi, np.pi, ANTENNAS)
        if isi_angle is not None:
            angles[:] = isi_angle
        self.post_cursor = isi * np.exp(1j * angles)
        signal_power = np.mean(np.sum(np.abs(self.matrix) ** 2, axis=1)) * LEVEL_POWER
        self.noise_sigma = math.sqrt(signal_power / 2 / 10 ** (snr_db / 10))
        self.phase_step = phase_step
        offsets = self.rng.uniform(-np.pi, np.pi, ANTENNAS) if static_offset else np.zeros(ANTENNAS)
        self.phase = offsets.astype(float)
        self.previous = np.zeros(ANTENNAS, dtype=complex)
        self.clipped = 0

    def random_symbols(self):
        levels = 2 * self.rng.integers(0, LEVEL_COUNT, size=(2, STREAMS)) - (LEVEL_COUNT - 1)
        return levels[0] + 1j * levels[1]

    def transmit(self, symbols):
        """One symbol period: transmitted levels (4 complex) in, 10-bit lanes (I, Q) out."""
        clean = self.matrix @ np.asarray(symbols, dtype=complex)
        filtered = clean + self.post_cursor * self.previous
        self.previous = clean
        self.phase += self.rng.normal(0.0, self.phase_step, ANTENNAS)
        noise = self.rng.normal(0.0, self.noise_sigma, (2, ANTENNAS))
        received = filtered * np.exp(1j * self.phase) + noise[0] + 1j * noise[1]
        lanes = []
        for value in received * RECEIVE_SCALE:
            r_i = int(np.floor(value.real + 0.5))
            r_q = int(np.floor(value.imag + 0.5))
            if max(abs(r_i), abs(r_q)) > LANE_LIMIT:
                self.clipped += 1
            lanes.append((max(-LANE_LIMIT - 1, min(LANE_LIMIT, r_i)),
                          max(-LANE_LIMIT - 1, min(LANE_LIMIT, r_q))))
        return lanes

    # PHASE ESTIMATOR NOISE

    def estimator_variance(self):
        """Variance in rad^2 of one block's phase, from noise and the ISI of the symbol before it."""
        signal = 2 * 4 * PILOT_LEVEL * np.abs(np.diag(self.matrix))
        quantization = 2 * (1 / RECEIVE_SCALE) ** 2 / 12
        thermal = 4 * 2 * (2 * self.noise_sigma ** 2 + quantization)
        isi = 2 * np.abs(self.post_cursor) ** 2 * np.sum(np.abs(self.matrix) ** 2, axis=1) * LEVEL_POWER
        cordic = (2 * np.pi / 4096) ** 2 / 12
        return float(np.mean((thermal + isi) / 2 / signal ** 2) + cordic)

    def wiener_set(self, spacing_code):
        return wiener_coefficients(spacing_code, self.phase_step ** 2, self.estimator_variance())


# WIENER COEFFICIENTS

def _walk_covariance(slot, times, step_variance):
    size = len(times)
    covariance = np.zeros((size, size))
    for a in range(size):
        for b in range(size):
            da = slot - times[a]
            db = slot - times[b]
            if da * db > 0:
                covariance[a, b] = step_variance * min(abs(da), abs(db))
    return covariance


def wiener_coefficients(spacing_code, step_variance, estimator_variance):
    """Signed-byte C0, C1, C2 per bin for the pilot phases of blocks j-1, j, j+1, j+2.

    The weights minimise the mean squared phase error over the slots of each bin, for a
    random walk observed at the pilot blocks with independent estimator noise, and sum to one.
    """
    length = SPACING_BY_CODE[spacing_code] + 4
    shift = BIN_SHIFT_BY_CODE[spacing_code]
    centre = 1.5
    times = np.array([centre - length, centre, centre + length, centre + 2 * length])
    c0, c1, c2 = [], [], []
    for bin_index in range(16):
        first = bin_index << shift
        last = length if bin_index == 15 else (bin_index + 1) << shift
        covariance = np.zeros((4, 4))
        for slot in range(first, last):
            covariance += _walk_covariance(slot, times, step_variance)
        covariance /= last - first
        covariance += estimator_variance * np.eye(4)
        solved = np.linalg.solve(covariance, np.ones(4))
        weights = solved / solved.sum()
        for target, weight in ((c0, weights[0]), (c1, weights[2]), (c2, weights[3])):
            target.append(int(max(-128, min(127, math.floor(128 * weight + 0.5)))))
    return c0, c1, c2

