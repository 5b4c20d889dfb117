#!/usr/bin/env python3
"""Write the solver testbench vectors from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import solver  # noqa: E402

CASES = [
    ("p1", 1, 2048, 0, 0, [64], [0, 16, 32, 48], 0),
    ("p2_c1", 2, 2048, 0, 0, [48, 80], [0, 16, 32, 48], 1),
    ("p4_gaps", 4, 2048, 100, 20, [64, 64, 64, 64], [-100, -20, 45, 130], 0),
    ("p8_uniform", 8, 2048, 0, 0, [64] * 8, [0, 16, 32, 48], 1),
    ("p8_uneven_gaps", 8, 2048, 168, 12, [48, 80, 16, 112, 64, 96, 32, 64], [-37, 5, 77, 201], 0),
    ("p2_gaps", 2, 1024, 40, 10, [48, 80], [0, 16, 32, 48], 1),
    ("p4_uneven_heavy_gaps", 4, 300, 77, 30, [40, 88, 56, 72], [-200, -70, 60, 190], 0),
    ("p8_many_gaps", 8, 4096, 300, 40, [48, 80, 16, 112, 64, 96, 32, 64], [-37, 5, 77, 201], 1),
    ("p8_short_intervals", 8, 100, 24, 12, [16, 16, 16, 16, 112, 112, 112, 112], [-250, -3, 99, 250], 0),
    ("p4_no_loading", 4, 0, 0, 0, [64, 64, 64, 64], [0, 64, 128, 192], 1),
    ("p8_equal_positions", 8, 0, 0, 0, [64] * 8, [10, 10, 10, 10], 0),
    ("p4_full_loading", 4, 262143, 0, 0, [64, 64, 64, 64], [0, 16, 32, 48], 1),
    ("p1_edge_positions", 1, 1, 5, 0, [64], [-255, -254, 254, 255], 0),
    ("p8_all_blind", 8, 2048, 0, 600, [48, 80, 16, 112, 64, 96, 32, 64], [-37, 5, 77, 201], 1),
]


def random_cases(count, seed):
    """Random staggers, positions, loadings and gap patterns."""
    rng = random.Random(seed)
    cases = []
    for index in range(count):
        period = rng.choice([1, 2, 4, 8, 8])
        intervals = [64] * period
        for _ in range(8 * period):
            a, b = rng.randrange(period), rng.randrange(period)
            step = rng.randrange(1, 33)
            if a != b and intervals[a] - step >= 16 and intervals[b] + step <= 128:
                intervals[a] -= step
                intervals[b] += step
        positions = [rng.randrange(-255, 256) for _ in range(4)]
        loading = rng.choice([0, 16, 200, 2048, 6000, rng.randrange(0, 1 << 15)])
        delay = rng.randrange(0, 1 << 16)
        pulse_len = rng.choice([0, 0, rng.randrange(1, 24), rng.randrange(1, 32 * period + 8)])
        cases.append((f"random{index}", period, loading, delay, pulse_len, intervals, positions, rng.randrange(2)))
    return cases


def word16(value):
    return value & 0xFFFF


def weight_word(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--random", type=int, default=24, help="number of random cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected weight bit")
    args = parser.parse_args()
    out_dir = args.out_dir
    out_dir.mkdir(parents=True, exist_ok=True)
    cases = CASES + random_cases(args.random, args.seed)
    words = [len(cases)]
    names = []
    for name, period, loading, delay, pulse_len, intervals, positions, bank in cases:
        padded = list(intervals) + [0] * (8 - len(intervals))
        weights = solver.solve_line(period, loading, delay, pulse_len, padded, positions)
        blind = solver.gap_mask(period, delay, pulse_len, padded)
        counts = solver.tap_counts(period, blind)
        print(f"vectors: {name} P={period} blind={''.join('1' if b else '0' for b in blind)} taps={counts}")
        words += [period, loading, delay, pulse_len] + padded + [word16(p) for p in positions] + [bank]
        for phase in range(4 * period):
            for tap in range(4):
                words.append((phase << 2) | tap)
                words += [weight_word(weights[c][phase][tap]) for c in range(4)]
        names.append(name)
    if args.corrupt:
        words[1 + 17 + 5 * 6 + 2] ^= 1
        print("vectors: flipped one expected weight bit of the first case")
    (out_dir / "cases.hex").write_text("\n".join(f"{w:08x}" for w in words) + "\n")
    (out_dir / "names.txt").write_text("\n".join(names) + "\n")
    print(f"vectors: {len(cases)} cases, {len(words)} words in {out_dir / 'cases.hex'}")


if __name__ == "__main__":
    main()
