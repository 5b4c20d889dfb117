# Morbihan-AZC reference model

from dataclasses import dataclass
from functools import lru_cache

from . import solver

CHANNELS = 4
BINS = 8
PULSES = 128
TILE_SAMPLES = BINS * PULSES
LINE_OUTPUTS = 512
TAPS = 4
HISTORY = 3
PERIODS = (1, 2, 4, 8)
UNITS_PER_INTERVAL = 64
UNITS_PER_OUTPUT = 16
SUM_BITS = 24


@dataclass(frozen=True)
class Config:
    period: int
    intervals: tuple
    positions: tuple
    loading: int = 0x00800
    delay0: int = 0
    bin_step: int = 0
    block_step: int = 0
    pulse_len: int = 0
    block_tiles: int = 1


def check(config):
    period = config.period
    if period not in PERIODS:
        raise ValueError(f"period {period} is not 1, 2, 4 or 8")
    intervals = list(config.intervals)
    if len(intervals) != period:
        raise ValueError(f"{len(intervals)} intervals for period {period}")
    if any(not 16 <= interval <= 128 for interval in intervals):
        raise ValueError(f"interval outside 16 to 128 units: {intervals}")
    if sum(intervals) != UNITS_PER_INTERVAL * period:
        raise ValueError(f"intervals add up to {sum(intervals)}, not {UNITS_PER_INTERVAL * period}")
    if len(config.positions) != CHANNELS or any(abs(d) >= 256 for d in config.positions):
        raise ValueError(f"positions must be four values of magnitude below 256: {config.positions}")
    if not 0 <= config.loading < 1 << 18:
        raise ValueError(f"loading {config.loading} does not fit 18 bits")
    for name in ("delay0", "bin_step", "block_step", "pulse_len"):
        if not 0 <= getattr(config, name) < 1 << 16:
            raise ValueError(f"{name} does not fit 16 bits")
    if not 1 <= config.block_tiles <= 255:
        raise ValueError(f"block_tiles {config.block_tiles} is not 1 to 255")


# Grid

def pulse_time(intervals, pulse):
    period = len(intervals)
    cycle, g = divmod(pulse, period)
    return cycle * UNITS_PER_INTERVAL * period + sum(intervals[:g])


def output_position(intervals, n):
    period = len(intervals)
    return UNITS_PER_OUTPUT * n - (intervals[(period - 2) % period] + intervals[period - 1])


def slot_of(intervals, position):
    pulse = position // UNITS_PER_INTERVAL - 2
    while pulse_time(intervals, pulse + 1) <= position:
        pulse += 1
    while pulse_time(intervals, pulse) > position:
        pulse -= 1
    return pulse


def phase_slots(intervals):
    return [slot_of(intervals, output_position(intervals, f)) for f in range(4 * len(intervals))]


def line_schedule(intervals):
    period = len(intervals)
    slots = phase_slots(intervals)
    schedule = []
    for n in range(LINE_OUTPUTS):
        cycle, phase = divmod(n, 4 * period)
        schedule.append((phase, slots[phase] - 1 + period * cycle))
    return schedule


def line_delay(config, block, bin_index):
    return (config.delay0 + block * config.block_step + bin_index * config.bin_step) & 0xFFFF


def blind_pulses(config, delay):
    times = [pulse_time(config.intervals, g) for g in range(config.period)]
    span = UNITS_PER_INTERVAL * config.period
    blind = []
    for time in times:
        echoes = [(time + delay - other) % span for other in times]
        blind.append(any(e < config.pulse_len or e > span - config.pulse_len for e in echoes))
    return blind


# Words and arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unpack_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def pack_output(i, q):
    return ((i & 0xFFFFFF) << 24) | (q & 0xFFFFFF)


def unpack_output(word):
    return to_signed(word >> 24, 24), to_signed(word, 24)


def partial_sum(taps, weights):
    total_i = 0
    total_q = 0
    for (data_i, data_q), (weight_i, weight_q) in zip(taps, weights):
        total_i += data_i * weight_i - data_q * weight_q
        total_q += data_i * weight_q + data_q * weight_i
    return saturate((total_i + 512) >> 10, SUM_BITS), saturate((total_q + 512) >> 10, SUM_BITS)


def combine(partials):
    return (saturate(sum(i for i, _ in partials), SUM_BITS),
            saturate(sum(q for _, q in partials), SUM_BITS))


# Take

def complete_tiles(samples):
    return min(len(channel) for channel in samples) // TILE_SAMPLES


def tile_records(channel, tile, history):
    # Put the three history pulses in front of each range bin
    base = tile * TILE_SAMPLES
    records = []
    for bin_index in range(BINS):
        record = list(history[bin_index]) if history else [(0, 0)] * HISTORY
        record += [unpack_sample(channel[base + pulse * BINS + bin_index]) for pulse in range(PULSES)]
        records.append(record)
    return records


@lru_cache(maxsize=1024)
def solve_cached(period, loading, delay, pulse_len, intervals, positions):
    return solver.solve_line(period, loading, delay, pulse_len, list(intervals), list(positions))


def solve(config, delay):
    return solve_cached(config.period, config.loading, delay, config.pulse_len,
                        tuple(config.intervals), tuple(config.positions))


def take_lines(config, samples, weights_of=None):
    check(config)
    if weights_of is None:
        def weights_of(delay):
            return solve(config, delay)

    schedule = line_schedule(config.intervals)
    histories = [None] * CHANNELS

    for tile in range(complete_tiles(samples)):
        # Clear the history on the first tile of each range block
        block, position = divmod(tile, config.block_tiles)
        if position == 0:
            histories = [None] * CHANNELS
        records = [tile_records(samples[c], tile, histories[c]) for c in range(CHANNELS)]

        # Combine taps j to j+3 of every channel
        for bin_index in range(BINS):
            delay = line_delay(config, block, bin_index)
            weights = weights_of(delay)
            line = []
            for phase, first in schedule:
                partials = [partial_sum(records[c][bin_index][first + HISTORY:first + HISTORY + TAPS],
                                        weights[c][phase])
                            for c in range(CHANNELS)]
                line.append(combine(partials))
            yield tile, bin_index, delay, line

        # Keep pulses 125 to 127 for the next tile
        histories = [[record[-HISTORY:] for record in records[c]] for c in range(CHANNELS)]


def take_outputs(config, samples, weights_of=None):
    outputs = []
    for _, _, _, line in take_lines(config, samples, weights_of):
        outputs.extend(line)
    return outputs
