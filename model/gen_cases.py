#!/usr/bin/env python3
# Testbench case generator

import argparse
import cmath
import math
import random
import sys
import tempfile
from dataclasses import dataclass, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import azc, kernel  # noqa: E402

REGISTERS = (
    ("period", 0x010),
    ("loading", 0x014),
    ("delay0", 0x018),
    ("bin_step", 0x01C),
    ("block_step", 0x020),
    ("pulse_len", 0x024),
    ("block_tiles", 0x028),
)
TABLE = 0x800
END_MARKER = "f" * 11
FULL_SCALE = 32767
TILE = azc.TILE_SAMPLES

RESET_VALUES = {"period": 4, "loading": 0x00800, "delay0": 0, "bin_step": 0, "block_step": 0, "pulse_len": 0,
                "block_tiles": 1}

WORKLOAD = azc.Config(period=8, intervals=(56, 72, 60, 68, 52, 76, 64, 64), positions=(-84, -28, 28, 84),
                      delay0=80, bin_step=5, block_step=160, pulse_len=12, block_tiles=3)


@dataclass
class Case:
    name: str
    config: azc.Config
    takes: list
    summary: str
    spare: tuple = ()


# Input data

def tone_field(config, seed, samples, tones=4, noise=0.03, burst=0.0):
    rng = random.Random(seed)
    pulses = -(-samples // azc.BINS)
    channels = [[0j] * (pulses * azc.BINS) for _ in range(azc.CHANNELS)]
    for r in range(azc.BINS):
        terms = []
        for _ in range(tones):
            amplitude = rng.uniform(0.3, 1.0)
            frequency = 0.125 + rng.uniform(-0.18, 0.18)
            phase = rng.uniform(0, 2 * math.pi)
            terms.append((amplitude, frequency, phase))
        for c in range(azc.CHANNELS):
            for q in range(pulses):
                # Sample each tone at the channel's true azimuth position, in mean pulse intervals
                where = (azc.pulse_time(config.intervals, q) + config.positions[c]) / azc.UNITS_PER_INTERVAL
                value = sum(a * cmath.exp(1j * (2 * math.pi * f * where + p)) for a, f, p in terms)
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise)) * tones
                # Place a strong random burst on the last pulses of each tile to load the history
                if burst and q % azc.PULSES >= azc.PULSES - azc.HISTORY:
                    value += burst * tones * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
                channels[c][q * azc.BINS + r] = value
    return channels


def quantize(channels, lengths, peak=0.92):
    largest = max(max(abs(v.real), abs(v.imag)) for channel in channels for v in channel)
    scale = peak * FULL_SCALE / largest
    words = []
    for channel, length in zip(channels, lengths):
        words.append([azc.pack_sample(azc.saturate(round(v.real * scale), 16),
                                      azc.saturate(round(v.imag * scale), 16))
                      for v in channel[:length]])
    return words


def take_data(config, seed, lengths, **options):
    return quantize(tone_field(config, seed, max(lengths), **options), lengths)


def constant_lengths(samples):
    return [samples] * azc.CHANNELS


# Descriptions

def mask_text(config, tiles):
    masks = set()
    blind = 0
    lines = 0
    for tile in range(tiles):
        block = tile // config.block_tiles
        for r in range(azc.BINS):
            mask = azc.blind_pulses(config, azc.line_delay(config, block, r))
            masks.add(tuple(mask))
            blind += any(mask)
            lines += 1
    if not blind:
        return "no gaps"
    return f"gaps on {blind} of {lines} lines ({len(masks)} masks)"


def config_text(config):
    intervals = " ".join(str(i) for i in config.intervals)
    positions = " ".join(str(d) for d in config.positions)
    return (f"P = {config.period}, intervals {intervals}, positions {positions}, "
            f"BLOCK_TILES = {config.block_tiles}")


# Cases

def workload():
    config = WORKLOAD
    takes = [take_data(config, 101, constant_lengths(3 * TILE))]
    return Case("workload", config, takes,
                f"{config_text(config)}, {mask_text(config, 3)}, one take of 3 tiles of tones and noise. "
                "It is the sustained workload that measures throughput and gives the activity for power.")


def stalls():
    config = WORKLOAD
    takes = [take_data(config, 202, constant_lengths(3 * TILE))]
    return Case("stalls", config, takes,
                f"As workload with other data, {mask_text(config, 3)}, "
                "for runs with random ``out_ready`` stalls in mid-line.")


def power():
    config = azc.Config(period=4, intervals=(56, 72, 52, 76), positions=(-60, -20, 20, 60),
                        delay0=40, bin_step=9, block_step=100, pulse_len=10, block_tiles=3)
    takes = [take_data(config, 303, constant_lengths(2 * TILE)), take_data(config, 304, constant_lengths(TILE))]
    return Case("power", config, takes,
                f"{config_text(config)}, {mask_text(config, 2)}, take 0 of 2 tiles and take 1 of 1 tile, "
                "for a power cycle between takes and a power-down at the end of take 0 with tiles unread. "
                "Take 1 starts with block 0 and no history.")


def power_partial():
    config = azc.Config(period=8, intervals=(60, 68, 56, 72, 64, 52, 76, 64), positions=(-96, -32, 32, 96),
                        delay0=200, bin_step=3, block_step=64, pulse_len=8, block_tiles=2)
    takes = [take_data(config, 401, constant_lengths(2 * TILE + 300)),
             take_data(config, 402, [3 * TILE, 3 * TILE, 3 * TILE, 3 * TILE - 1])]
    return Case("power_partial", config, takes,
                f"{config_text(config)}, {mask_text(config, 2)}. Take 0 has 2 tiles and 300 samples in every "
                "channel, take 1 has 3 tiles in channels 0 to 2 and one sample fewer in channel 3. "
                "Each take ends with a power-down, "
                "the incomplete third tile is discarded, and the outputs cover the 2 full tiles only.")


def resets():
    config = replace(WORKLOAD, delay0=140, bin_step=3, block_tiles=2)
    takes = [take_data(config, 501, constant_lengths(2 * TILE))]
    return Case("resets", config, takes,
                f"{config_text(config)}, {mask_text(config, 2)}, one take of 2 tiles, for resets in mid-take.")


def tiles():
    config = replace(WORKLOAD, delay0=84, bin_step=3, block_step=28, pulse_len=12, block_tiles=2)
    takes = [take_data(config, 601, constant_lengths(4 * TILE), noise=0.01, burst=2.0)]
    changed, last = history_effect(config, takes[0])
    return Case("tiles", config, takes,
                f"{config_text(config)}, {mask_text(config, 4)}, one take of 4 tiles in two range blocks. "
                f"Bursts on pulses 125 to 127 of each tile make outputs 0 to {last} depend on the history "
                f"({changed} outputs of tile 1 change without it), and tile 2 starts without history.")


def uneven():
    config = azc.Config(period=2, intervals=(48, 80), positions=(-60, -20, 20, 60),
                        delay0=40, bin_step=4, block_step=0, pulse_len=6, block_tiles=2)
    slots = azc.phase_slots(config.intervals)
    counts = [sum(1 for s in slots if s % config.period == g) for g in range(config.period)]
    return Case("uneven", config, [take_data(config, 701, constant_lengths(2 * TILE))],
                f"{config_text(config)}, {mask_text(config, 2)}, one take of 2 tiles. "
                f"The slots hold {counts[0]} and {counts[1]} phases.")


def p1():
    config = azc.Config(period=1, intervals=(64,), positions=(-40, -10, 20, 50),
                        delay0=40, bin_step=3, block_step=0, pulse_len=6, block_tiles=2)
    blind = [r for r in range(azc.BINS) if all(azc.blind_pulses(config, azc.line_delay(config, 0, r)))]
    samples = take_data(config, 801, constant_lengths(2 * TILE))
    lines = [line for _, _, _, line in azc.take_lines(config, samples)]
    zero = [r for r in range(azc.BINS) if not any(any(v) for v in lines[r])]
    if blind != [7] or zero != blind:
        raise SystemExit(f"p1: blind bins {blind} and zero lines {zero}, expected bin 7 only")
    return Case("p1", config, [samples],
                f"{config_text(config)}, {mask_text(config, 2)}, one take of 2 tiles. "
                "Bin 7 is blind, so its weights and outputs are zero.")


def p4():
    config = azc.Config(period=4, intervals=(72, 56, 76, 52), positions=(-70, -30, 10, 50),
                        delay0=20, bin_step=11, block_step=90, pulse_len=10, block_tiles=1)
    return Case("p4", config, [take_data(config, 901, constant_lengths(2 * TILE))],
                f"{config_text(config)}, {mask_text(config, 2)}, one take of 2 tiles in two range blocks.")


def overflow():
    base = azc.Config(period=4, intervals=(56, 72, 52, 76), positions=(0, 8, 16, 24), loading=16)
    candidates = [base,
                  replace(base, loading=1),
                  replace(base, positions=(-12, -4, 4, 12), loading=16),
                  replace(base, positions=(0, 16, 32, 48), loading=0)]
    for config in candidates:
        samples = overflow_data(config, 1001)
        counts = saturation_counts(azc.take_outputs(config, samples))
        if all(counts):
            return Case("overflow", config, [samples],
                        f"{config_text(config)}, LOADING = {config.loading}, one take of 1 tile. "
                        "Nearly coincident channels give large weights, and full-scale data matched to their "
                        "signs drives the four-way sum into saturation (I high, I low, Q high, Q low in "
                        f"{counts[0]}, {counts[1]}, {counts[2]} and {counts[3]} outputs).")
    raise SystemExit("overflow: no candidate configuration saturates the output in both directions")


def wide():
    config = azc.Config(period=8, intervals=(45, 26, 124, 123, 76, 50, 44, 24), positions=(-255, 12, 107, 255),
                        delay0=0, bin_step=0, block_step=0, pulse_len=0, block_tiles=1)
    span = max(config.positions) - min(config.positions)
    return Case("wide", config, [take_data(config, 1101, constant_lengths(TILE))],
                f"{config_text(config)}, no gaps, one take of 1 tile. Intervals from {min(config.intervals)} to "
                f"{max(config.intervals)} units and channels up to {span} units apart reach kernel entry "
                f"{kernel.kernel_index(span)}, where the kernel is zero.")


def presetn_handshake():
    config = azc.Config(period=2, intervals=(48, 80), positions=(-72, -24, 24, 72), loading=0x1400,
                        delay0=82, bin_step=84, block_step=150, pulse_len=9, block_tiles=2)
    spare = (60, 68)
    samples = take_data(config, 1201, constant_lengths(TILE))
    changes = reset_effect(config, spare, samples, azc.LINE_OUTPUTS + 64)
    counts = ", ".join(f"{name} {count}" for name, count in changes.items())
    return Case("presetn_handshake", config, [samples],
                f"{config_text(config)}, LOADING = {config.loading}, {mask_text(config, 1)}, one take of 1 tile, "
                "for ``presetn`` during START and STOP. Table words 2 and 3 hold "
                f"{spare[0]} and {spare[1]}, so the reset PERIOD of 4 also passes the geometry check. Each field "
                "at its reset value changes the first 576 outputs (line 0 and the start of line 1) in this many "
                f"places: {counts}. BLOCK_STEP and BLOCK_TILES act only from tile 1 on.",
                spare)


def reset_effect(config, spare, samples, outputs):
    # Count the checked outputs that change with one field, or every field, at its reset value
    table = list(config.intervals) + list(spare)
    variants = {}
    for name in ("period", "loading", "delay0", "bin_step", "pulse_len"):
        value = RESET_VALUES[name]
        if name == "period":
            variants["PERIOD"] = replace(config, period=value, intervals=tuple(table[:value]))
        else:
            variants[name.upper()] = replace(config, **{name: value})
    variants["all five"] = replace(variants["PERIOD"], **{name: value for name, value in RESET_VALUES.items()
                                                     if name != "period"})
    expected = azc.take_outputs(config, samples)[:outputs]
    changes = {}
    for name, variant in variants.items():
        actual = azc.take_outputs(variant, samples)[:outputs]
        changes[name] = sum(1 for a, b in zip(expected, actual) if a != b)
        if changes[name] == 0:
            raise SystemExit(f"presetn_handshake: {name} at its reset value leaves the first {outputs} outputs")
    return changes


def overflow_data(config, seed):
    rng = random.Random(seed)
    weights = azc.solve(config, azc.line_delay(config, 0, 0))
    schedule = azc.line_schedule(config.intervals)

    # Pick the phase with the largest weights as the target
    def size(phase):
        return sum(abs(w) for c in range(azc.CHANNELS) for tap in weights[c][phase] for w in tap)
    target = max(range(4 * config.period), key=size)

    # Map each pulse to the tap that it feeds in a target output
    tap_of = {}
    for phase, first in schedule:
        if phase == target:
            for k in range(azc.TAPS):
                tap_of.setdefault(first + k, k)

    def sign(value):
        return 1 if value >= 0 else -1

    words = [[0] * TILE for _ in range(azc.CHANNELS)]
    for c in range(azc.CHANNELS):
        for pulse in range(azc.PULSES):
            weight_i, weight_q = weights[c][target][tap_of.get(pulse, 0)]
            for r in range(azc.BINS):
                # Bins 0 and 1 push I up and down, bins 2 and 3 push Q, bins 4 to 7 are random full scale
                if r < 2:
                    data = (sign(weight_i) * FULL_SCALE, -sign(weight_q) * FULL_SCALE)
                elif r < 4:
                    data = (sign(weight_q) * FULL_SCALE, sign(weight_i) * FULL_SCALE)
                else:
                    data = (rng.choice((-1, 1)) * FULL_SCALE, rng.choice((-1, 1)) * FULL_SCALE)
                if r in (1, 3):
                    data = (-data[0], -data[1])
                words[c][pulse * azc.BINS + r] = azc.pack_sample(*data)
    return words


def saturation_counts(outputs):
    high = (1 << (azc.SUM_BITS - 1)) - 1
    low = -high - 1
    return (sum(1 for i, _ in outputs if i == high), sum(1 for i, _ in outputs if i == low),
            sum(1 for _, q in outputs if q == high), sum(1 for _, q in outputs if q == low))


def history_effect(config, samples):
    with_history = azc.take_outputs(config, samples)[azc.BINS * azc.LINE_OUTPUTS:]
    second = [channel[TILE:2 * TILE] for channel in samples]
    alone = azc.take_outputs(config, second)
    edges = [n % azc.LINE_OUTPUTS for n in range(len(alone)) if with_history[n] != alone[n]]
    first_taps = [first for _, first in azc.line_schedule(config.intervals)]
    needed = {n for n, first in enumerate(first_taps) if first < 0}
    if set(edges) != needed or len(edges) != azc.BINS * len(needed):
        raise SystemExit("tiles: the history does not change exactly the outputs that use it in every line")
    return len(edges), max(edges)


CASES = (workload, stalls, power, power_partial, resets, tiles, uneven, p1, p4, overflow, wide, presetn_handshake)


# Files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def setup_lines(config, spare=()):
    words = list(config.intervals) + list(spare) + [0] * (8 - config.period - len(spare))
    words += [d & 0xFFFF for d in config.positions]
    writes = [((TABLE + 4 * w) << 32) | value for w, value in enumerate(words)]
    writes += [(address << 32) | getattr(config, name) for name, address in REGISTERS]
    return hex_lines(writes, 11) + END_MARKER + "\n"


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    info = [len(case.takes)]
    (folder / "setup.hex").write_text(setup_lines(case.config, case.spare))
    for k, samples in enumerate(case.takes):
        for c, channel in enumerate(samples):
            (folder / f"take{k}_in{c}.hex").write_text(hex_lines(channel, 8))
        outputs = azc.take_outputs(case.config, samples)
        (folder / f"take{k}_out.hex").write_text(hex_lines((azc.pack_output(i, q) for i, q in outputs), 12))
        info += [max(len(channel) for channel in samples), len(outputs)]
        print(f"  take {k}: {info[-2]} samples a channel, {azc.complete_tiles(samples)} full tiles, "
              f"{len(outputs)} outputs")
    (folder / "info.hex").write_text(hex_lines(info, 8))


# Folder of hand-written netlists among the cases
HAND_WRITTEN = "netlists"

README_HEAD = """\
Test cases
==========

This file and the case folders beside it are generated by ``model/gen_cases.py`` from the reference model
(``model/azc.py``). Do not edit them. Run ``python3 model/gen_cases.py`` to write them again and
``python3 model/gen_cases.py --check`` to compare them with the model.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``setup.hex``
     - APB writes to apply after reset and before START, one a line as {addr[11:0], data[31:0]}, ending
       with ``fffffffffff``
   * - ``take<K>_in<C>.hex``
     - samples of channel C in take K in arrival order, {I[15:0], Q[15:0]}
   * - ``take<K>_out.hex``
     - expected outputs of take K in order, {I[23:0], Q[23:0]}
   * - ``info.hex``
     - number of takes, then for each take the samples in its longest channel and its outputs

The folder ``netlists/`` holds hand-written gate-level netlists for the project's netlist checks. The
generator leaves it alone.

A take starts with START or with a power-up while the engine runs. Samples of a tile that is not complete in
all four channels are discarded, and the model writes no outputs for them. Where the channels of a take
differ in length, you must stop each channel at the end of its own file.

Cases
-----

"""


def write_all(out):
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for make in CASES:
        case = make()
        print(f"case {case.name}")
        write_case(case, out / case.name)
        lines.append(f"* ``{case.name}``: {case.summary}\n")
    (out / "README.rst").write_text(README_HEAD + "".join(lines))


def compare(expected, actual):
    differences = []
    for path in sorted(expected.rglob("*")):
        if path.is_file():
            other = actual / path.relative_to(expected)
            if not other.is_file():
                differences.append(f"missing {other}")
            elif other.read_bytes() != path.read_bytes():
                differences.append(f"differs {other}")
    for path in sorted(actual.rglob("*")):
        if path.is_relative_to(actual / HAND_WRITTEN):
            continue
        if path.is_file() and not (expected / path.relative_to(actual)).is_file():
            differences.append(f"not generated {path}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare the cases on disk with the model")
    arguments = parser.parse_args()

    if not arguments.check:
        write_all(arguments.out)
        print(f"wrote {len(CASES)} cases to {arguments.out}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        write_all(Path(scratch))
        differences = compare(Path(scratch), arguments.out)
    for line in differences:
        print(line)
    print("FAIL: cases differ from the model" if differences else "PASS: cases match the model")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
