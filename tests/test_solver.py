# Weight solver model tests

import numpy as np
import pytest

from model import kernel as kernel_table
from model import solver

LOADING = 2048
C1_INTERVALS = [48, 80, 0, 0, 0, 0, 0, 0]
C1_POSITIONS = [0, 16, 32, 48]

CONFIGURATIONS = [
    (1, [64] + [0] * 7, [0, 16, 32, 48]),
    (2, C1_INTERVALS, C1_POSITIONS),
    (4, [64, 64, 64, 64, 0, 0, 0, 0], [0, 16, 32, 48]),
    (4, [40, 88, 56, 72, 0, 0, 0, 0], [-100, -20, 45, 130]),
    (8, [64] * 8, [-200, -70, 60, 190]),
    (8, [48, 80, 16, 112, 64, 96, 32, 64], [-37, 5, 77, 201]),
]


def float_weights(period, intervals, positions, loading, coupled=True, taps_alone=False):
    """Float version of the solver for every phase: weights[f][k][c]."""
    times = solver.pulse_times(period, intervals)
    origin = solver.output_origin(period, intervals)
    slots = solver.slot_of_phase(period, intervals)
    base = np.array([[kernel_table.kernel_grid(positions[j] - positions[i]) for j in range(4)] for i in range(4)])
    result = []
    for phase, slot in enumerate(slots):
        m = 1 if taps_alone else 4
        matrix = m * base + loading * np.eye(4)
        output = origin + 16 * phase
        columns = []
        for k in range(4):
            tap = solver.pulse_time(period, times, slot - 1 + k)
            rhs = np.array([kernel_table.kernel_grid(output - tap - positions[c]) for c in range(4)])
            columns.append(np.linalg.solve(matrix, rhs))
        if coupled:
            gain = sum(column.sum() for column in columns)
            columns = [column / gain for column in columns]
        result.append(columns)
    return result


def model_weights(period, intervals, positions, loading, delay=0, pulse_len=0):
    weights = solver.solve_line(period, loading, delay, pulse_len, intervals, positions)
    return [[np.array([complex(*weights[c][f][k]) / 16384 for c in range(4)]) for k in range(4)]
            for f in range(4 * period)]


def reconstruction_error(period, intervals, positions, weights, band=0.3, seed=7):
    """RMS error of the reconstruction of a random band-limited signal, input power 1."""
    rng = np.random.default_rng(seed)
    times = solver.pulse_times(period, intervals)
    origin = solver.output_origin(period, intervals)
    slots = solver.slot_of_phase(period, intervals)
    frequencies = (1 / 8 + rng.uniform(-band, band, 64)) / 64
    amplitudes = (rng.normal(size=64) + 1j * rng.normal(size=64)) / np.sqrt(128)

    def signal(t):
        return np.sum(amplitudes * np.exp(2j * np.pi * frequencies * t))

    errors = []
    for block in range(4):
        shift = 64 * period * block
        for phase, slot in enumerate(slots):
            estimate = 0
            for k in range(4):
                tap = solver.pulse_time(period, times, slot - 1 + k) + shift
                estimate += sum(weights[phase][k][c] * signal(tap + positions[c]) for c in range(4))
            errors.append(abs(estimate - signal(origin + 16 * phase + shift)) ** 2)
    return float(np.sqrt(np.mean(errors)))


def kriging_weights(period, intervals, positions, loading):
    """Direct 16x16 solution with the same kernel, loading scaled to one tap."""
    times = solver.pulse_times(period, intervals)
    origin = solver.output_origin(period, intervals)
    slots = solver.slot_of_phase(period, intervals)
    result = []
    for phase, slot in enumerate(slots):
        output = origin + 16 * phase
        samples = [solver.pulse_time(period, times, slot - 1 + k) + positions[c] for k in range(4) for c in range(4)]
        matrix = np.array([[kernel_table.kernel_grid(xi - xj) for xi in samples] for xj in samples])
        matrix += loading / 4 * np.eye(16)
        rhs = np.array([kernel_table.kernel_grid(output - xj) for xj in samples])
        solution = np.linalg.solve(matrix, rhs)
        result.append([solution[4 * k:4 * k + 4] for k in range(4)])
    return result


def test_kernel_table():
    print("kernel: checking K(0), symmetry and range")
    assert kernel_table.TABLE[0] == (16384, 0)
    assert kernel_table.kernel(-37) == (kernel_table.kernel(37)[0], -kernel_table.kernel(37)[1])
    assert kernel_table.kernel(510) == (0, 0)
    assert kernel_table.kernel(509) == kernel_table.TABLE[127]
    assert kernel_table.kernel_index(6) == 2 and kernel_table.kernel_index(5) == 1
    magnitudes = [abs(complex(*entry)) for entry in kernel_table.TABLE]
    assert max(magnitudes) == 16384
    first_zero = kernel_table.TABLE[16]
    assert abs(complex(*first_zero)) < 80


def test_reciprocal():
    print("reciprocal: relative error over the input range")
    rng = np.random.default_rng(3)
    values = list(range(1, 4096)) + [int(v) for v in rng.integers(1, 1 << 36, 20000)]
    worst = 0.0
    for value in values:
        mantissa, exponent = solver.recip_raw(value)
        assert (1 << 15) <= mantissa <= (1 << 16)
        exact = 2.0 ** (16 + exponent) / value
        worst = max(worst, abs(mantissa - exact) / exact)
    assert worst < 1e-4
    assert solver.pivot_inverse(8192) == 8192
    assert solver.pivot_inverse(0) == 0
    assert solver.pivot_inverse(-5) == 0
    assert solver.complex_inverse((0, 0)) == (0, 0)


def test_geometry():
    print("geometry: slots and gap mask")
    assert solver.slot_of_phase(2, C1_INTERVALS) == [-2, -2, -2, -1, -1, -1, -1, -1]
    assert solver.slot_of_phase(1, [64] + [0] * 7) == [-2, -2, -2, -2]
    slots = solver.slot_of_phase(8, [16, 128, 64, 64, 64, 64, 48, 64])
    assert len(slots) == 32 and slots[0] == -2 and max(slots) == 5
    assert solver.gap_mask(4, 0, 0, [64] * 8) == [False] * 4
    assert solver.gap_mask(4, 0, 1, [64] * 8) == [True] * 4
    assert solver.gap_mask(2, 40, 10, C1_INTERVALS) == [True, False]
    assert solver.tap_counts(8, solver.gap_mask(8, 168, 12, [48, 80, 16, 112, 64, 96, 32, 64])) == [4, 3, 2, 2, 2, 3, 4, 4]


@pytest.mark.parametrize("period,intervals,positions", CONFIGURATIONS)
def test_unit_response(period, intervals, positions):
    print(f"unit response: P={period} intervals={intervals[:period]} positions={positions}")
    weights = model_weights(period, intervals, positions, LOADING)
    for phase, columns in enumerate(weights):
        total = sum(column.sum() for column in columns)
        assert abs(total - 1) < 2e-3, (phase, total)


def test_unit_response_with_gaps():
    print("unit response with blind pulses")
    period, intervals, positions = 8, [48, 80, 16, 112, 64, 96, 32, 64], [-37, 5, 77, 201]
    blind = solver.gap_mask(period, 168, 12, intervals)
    assert sum(blind) == 2
    weights = model_weights(period, intervals, positions, LOADING, delay=168, pulse_len=12)
    slots = solver.slot_of_phase(period, intervals)
    counts = solver.tap_counts(period, blind)
    for phase, columns in enumerate(weights):
        slot = slots[phase]
        for k in range(4):
            if blind[(slot - 1 + k) % period]:
                assert not columns[k].any()
        total = sum(column.sum() for column in columns)
        if counts[slot % period]:
            assert abs(total - 1) < 2e-3


def test_review_case_c1():
    print("review case C1: taps alone against coupled weights")
    loading = 82
    alone = float_weights(2, C1_INTERVALS, C1_POSITIONS, loading / 8192, coupled=False, taps_alone=True)
    gains = [sum(column.sum() for column in columns) for columns in alone]
    print("  gains with taps alone:", " ".join(f"{abs(g):.2f}" for g in gains))
    assert min(abs(g) for g in gains) > 1.8
    assert max(abs(g) for g in gains) < 2.2
    coupled = model_weights(2, C1_INTERVALS, C1_POSITIONS, loading)
    for columns in coupled:
        assert abs(sum(column.sum() for column in columns) - 1) < 2e-3


@pytest.mark.parametrize("period,intervals,positions", CONFIGURATIONS)
def test_fixed_point_against_float(period, intervals, positions):
    print(f"fixed point against float: P={period}")
    fixed = model_weights(period, intervals, positions, LOADING)
    reference = float_weights(period, intervals, positions, LOADING / 8192)
    worst = max(abs(fixed[f][k][c] - reference[f][k][c])
                for f in range(4 * period) for k in range(4) for c in range(4))
    print(f"  largest weight error {worst:.2e}")
    assert worst < 2e-3


@pytest.mark.parametrize("period,intervals,positions", CONFIGURATIONS)
def test_reconstruction_against_kriging(period, intervals, positions):
    fixed = model_weights(period, intervals, positions, LOADING)
    direct = kriging_weights(period, intervals, positions, LOADING / 8192)
    model_error = reconstruction_error(period, intervals, positions, fixed)
    direct_error = reconstruction_error(period, intervals, positions, direct)
    print(f"reconstruction: P={period} model {model_error:.4f} direct {direct_error:.4f}")
    assert direct_error < 0.1
    assert model_error - direct_error < 0.35


def test_rejects_bad_weights():
    print("checking that the unit response test fails on a bad table")
    weights = model_weights(2, C1_INTERVALS, C1_POSITIONS, LOADING)
    weights[3][1] = weights[3][1] * 1.01
    total = sum(column.sum() for column in weights[3])
    assert abs(total - 1) > 2e-3
