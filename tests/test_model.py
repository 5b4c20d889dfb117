# Reference model tests

import cmath
import math
import random
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import azc, solver  # noqa: E402

LINE = azc.LINE_OUTPUTS
TILE_OUTPUTS = azc.BINS * LINE
HIGH = (1 << 23) - 1

STAGGERS = {
    1: (64,),
    2: (48, 80),
    4: (56, 72, 52, 76),
    8: (56, 72, 60, 68, 52, 76, 64, 64),
}

GAPPED = azc.Config(period=8, intervals=STAGGERS[8], positions=(-84, -28, 28, 84),
                    delay0=80, bin_step=5, block_step=40, pulse_len=12, block_tiles=2)


def random_take(seed, tiles):
    rng = random.Random(seed)
    return [[azc.pack_sample(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
             for _ in range(tiles * azc.TILE_SAMPLES)] for _ in range(azc.CHANNELS)]


def constant_take(i, q, tiles):
    return [[azc.pack_sample(i, q)] * (tiles * azc.TILE_SAMPLES) for _ in range(azc.CHANNELS)]


def record(channel, bin_index):
    return [azc.unpack_sample(channel[pulse * azc.BINS + bin_index]) for pulse in range(len(channel) // azc.BINS)]


# Words and rounding

def test_words_and_rounding():
    print("words: I in the upper half of a sample, rounding (sum + 512) >>> 10, saturation of the sum")
    assert azc.unpack_sample(0x8000_7FFF) == (-32768, 32767)
    assert azc.pack_output(-1, 1) == 0xFFFFFF_000001
    unit = [(16384, 0), (0, 0), (0, 0), (0, 0)]
    for data, expected in ((32, 512), (-32, -512), (0, 0)):
        assert azc.partial_sum([(data, 0)] + [(0, 0)] * 3, unit) == (expected, 0)
    half = [(1, 0)] + [(0, 0)] * 3
    assert azc.partial_sum([(512, 0)] + [(0, 0)] * 3, half) == (1, 0)
    assert azc.partial_sum([(511, 0)] + [(0, 0)] * 3, half) == (0, 0)
    assert azc.partial_sum([(-512, 0)] + [(0, 0)] * 3, half) == (0, 0)
    assert azc.partial_sum([(-513, 0)] + [(0, 0)] * 3, half) == (-1, 0)
    assert azc.combine([(HIGH, -HIGH)] * 4) == (HIGH, -HIGH - 1)


def test_partial_sum_range():
    print("partial sum: only Q reaches the saturation, when every tap holds -32768 in all four parts")
    corner = azc.partial_sum([(-32768, -32768)] * 4, [(-32768, -32768)] * 4)
    largest_i = azc.partial_sum([(-32768, -32768)] * 4, [(-32768, 32767)] * 4)
    smallest_i = azc.partial_sum([(-32768, -32768)] * 4, [(32767, -32768)] * 4)
    smallest_q = azc.partial_sum([(-32768, 32767)] * 4, [(-32768, 32767)] * 4)
    print(f"  corner {corner}, I extremes {largest_i[0]} {smallest_i[0]}, Q low {smallest_q[1]}")
    assert corner == (0, HIGH)
    assert largest_i[0] == HIGH - 127 and smallest_i[0] == -HIGH + 127
    assert smallest_q[1] == -HIGH + 255


# Review case C3

def test_c3_configuration_check():
    print("C3: P = 3 and illegal intervals, positions and BLOCK_TILES are rejected")
    legal = azc.Config(period=4, intervals=STAGGERS[4], positions=(0, 16, 32, 48))
    azc.check(legal)
    bad = [
        replace(legal, period=3, intervals=(64, 64, 64)),
        replace(legal, period=16, intervals=(64,) * 16),
        replace(legal, intervals=(56, 72, 52, 80)),
        replace(legal, intervals=(8, 120, 64, 64)),
        replace(legal, intervals=(64, 64, 64)),
        replace(legal, positions=(0, 16, 32, 256)),
        replace(legal, block_tiles=0),
    ]
    for config in bad:
        with pytest.raises(ValueError) as error:
            azc.check(config)
        print(f"  rejected: {error.value}")
    with pytest.raises(ValueError):
        azc.take_outputs(bad[0], constant_take(1, 1, 1))


@pytest.mark.parametrize("period", sorted(STAGGERS))
def test_c3_grid(period):
    intervals = STAGGERS[period]
    print(f"C3: P = {period}, 512 outputs a line on a 16-unit grid that continues across tiles")
    schedule = azc.line_schedule(intervals)
    assert len(schedule) == LINE
    positions = [azc.output_position(intervals, n) + tile * 64 * azc.PULSES
                 for tile in range(3) for n in range(LINE)]
    assert all(b - a == azc.UNITS_PER_OUTPUT for a, b in zip(positions, positions[1:]))

    firsts = [first for _, first in schedule]
    assert firsts[0] == -3 and firsts[-1] == azc.PULSES - azc.TAPS
    assert all(a <= b for a, b in zip(firsts, firsts[1:]))
    for n, (phase, first) in enumerate(schedule):
        position = azc.output_position(intervals, n)
        slot = first + 1
        assert phase == n % (4 * period)
        assert azc.pulse_time(intervals, slot) <= position < azc.pulse_time(intervals, slot + 1)

    config = azc.Config(period=period, intervals=intervals, positions=(-60, -20, 20, 60), block_tiles=2)
    lines = list(azc.take_lines(config, random_take(period, 2)))
    print(f"  {len(lines)} lines of {[len(line) for *_, line in lines][0]} outputs")
    assert [(tile, r) for tile, r, *_ in lines] == [(t, r) for t in range(2) for r in range(azc.BINS)]
    assert all(len(line) == LINE for *_, line in lines)


# Review case C1

def per_tap(weights, period):
    split = []
    for c in range(azc.CHANNELS):
        split.append([[(0, 0)] * azc.TAPS for _ in range(4 * period)])
    for phase in range(4 * period):
        for k in range(azc.TAPS):
            share = sum(complex(*weights[c][phase][k]) for c in range(azc.CHANNELS)) / 16384
            if abs(share) < 0.25:
                continue
            for c in range(azc.CHANNELS):
                value = complex(*weights[c][phase][k]) / share
                split[c][phase][k] = (azc.saturate(round(value.real), 16), azc.saturate(round(value.imag), 16))
    return split


def unit_errors(config, outputs, data):
    expected = complex(*data) * 16
    schedule = azc.line_schedule(config.intervals)
    errors = []
    for index, (i, q) in enumerate(outputs):
        tile, n = divmod(index, TILE_OUTPUTS)
        if tile == 0 and schedule[n % LINE][1] < 0:
            continue
        errors.append(abs(complex(i, q) - expected) / abs(expected))
    return errors


def test_c1_coupled_taps():
    config = azc.Config(period=2, intervals=(48, 80), positions=(0, 16, 32, 48), block_tiles=2)
    data = (12000, -7000)
    print("C1: P = 2, intervals 48 and 80, a constant input gives a constant output at every phase")
    samples = constant_take(*data, 2)
    errors = unit_errors(config, azc.take_outputs(config, samples), data)
    print(f"  coupled taps: {len(errors)} outputs, largest error {max(errors):.4%}")
    assert max(errors) < 0.02

    weights = azc.solve(config, 0)
    split = azc.take_outputs(config, samples, lambda delay: per_tap(weights, config.period))
    errors = unit_errors(config, split, data)
    print(f"  taps normalized alone: largest error {max(errors):.1%}")
    assert max(errors) > 0.8


# Review case C2

def test_c2_new_block_without_history():
    config = replace(GAPPED, block_tiles=1)
    print("C2: the first tile of the second range block equals a fresh take of that tile")
    samples = random_take(2, 2)
    outputs = azc.take_outputs(config, samples)
    second = [channel[azc.TILE_SAMPLES:] for channel in samples]
    fresh = replace(config, delay0=config.delay0 + config.block_step)
    alone = azc.take_outputs(fresh, second)
    assert outputs[TILE_OUTPUTS:] == alone

    print("  and differs at the tile edge from a tile that keeps the history")
    kept = azc.take_outputs(replace(config, block_tiles=2, block_step=0), samples)
    same_delay = azc.take_outputs(replace(config, block_step=0), samples)
    changed = [n % LINE for n in range(TILE_OUTPUTS) if kept[TILE_OUTPUTS + n] != same_delay[TILE_OUTPUTS + n]]
    print(f"  {len(changed)} outputs change, all with n <= {max(changed)}")
    assert changed and max(changed) < 16


# Review finding R6

def test_r6_edges_use_history():
    config = GAPPED
    print("R6: outputs of a second tile equal those from one continuous 256-pulse record")
    samples = random_take(6, 2)
    outputs = azc.take_outputs(config, samples)
    schedule = azc.line_schedule(config.intervals)
    zeros = [(0, 0)] * azc.HISTORY

    for r in range(azc.BINS):
        weights = azc.solve(config, azc.line_delay(config, 0, r))
        records = [zeros + record(samples[c], r) for c in range(azc.CHANNELS)]
        for tile in range(2):
            for n, (phase, first) in enumerate(schedule):
                start = azc.HISTORY + tile * azc.PULSES + first
                partials = [azc.partial_sum(records[c][start:start + azc.TAPS], weights[c][phase])
                            for c in range(azc.CHANNELS)]
                assert outputs[tile * TILE_OUTPUTS + r * LINE + n] == azc.combine(partials), (tile, r, n)
    edges = [n for n, (_, first) in enumerate(schedule) if first < 0]
    print(f"  {2 * TILE_OUTPUTS} outputs match, {len(edges)} a line use pulses of the previous tile")
    assert len(edges) >= 4


# Review finding R7

def test_r7_uneven_stagger():
    print("R7: intervals 48 and 80 put 3 and 5 phases in the two slots")
    slots = azc.phase_slots((48, 80))
    print(f"  model slots {slots}, solver slots {solver.slot_of_phase(2, [48, 80])}")
    assert slots == [-2, -2, -2, -1, -1, -1, -1, -1]
    assert [sum(1 for s in slots if s % 2 == g) for g in range(2)] == [3, 5]
    for period, intervals in STAGGERS.items():
        assert list(solver.slot_of_phase(period, list(intervals))) == azc.phase_slots(intervals), period


# Grid alignment

def test_tone_on_grid():
    config = replace(GAPPED, pulse_len=0)
    frequency = 0.2
    print(f"grid: a tone of {frequency} cycles a pulse interval, sampled at the channel positions, "
          "comes out at the output positions")
    samples = []
    for c in range(azc.CHANNELS):
        channel = []
        for pulse in range(2 * azc.PULSES):
            where = azc.pulse_time(config.intervals, pulse) + config.positions[c]
            value = 20000 * cmath.exp(2j * math.pi * frequency * where / azc.UNITS_PER_INTERVAL)
            channel += [azc.pack_sample(round(value.real), round(value.imag))] * azc.BINS
        samples.append(channel)
    outputs = azc.take_outputs(config, samples)
    errors = []
    for n in range(LINE):
        where = azc.output_position(config.intervals, n) + 64 * azc.PULSES
        expected = 16 * 20000 * cmath.exp(2j * math.pi * frequency * where / azc.UNITS_PER_INTERVAL)
        errors.append(abs(complex(*outputs[TILE_OUTPUTS + n]) - expected) / abs(expected))
    print(f"  mean error {sum(errors) / LINE:.3f}, largest {max(errors):.3f}; one pulse off would give 1.18")
    assert sum(errors) / LINE < 0.25


# Generated cases

def test_cases_match_model():
    print("cases: tests/cases matches the model")
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    print(result.stdout[-2000:] + result.stderr[-2000:])
    assert result.returncode == 0
