#!/usr/bin/env python3
# Supply taps of the sign-off configuration against the layout

import argparse
import sys
import tomllib


def fail(text):
    print(f"FAIL power_taps: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--taps", required=True)
args = parser.parse_args()

# Read the taps that the power grid stage placed
placed = {}
try:
    with open(args.taps) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{args.taps}: cannot read '{line.strip()}'")
            net, layer, x, y = fields
            placed.setdefault(net, set()).add((layer, round(float(x), 2), round(float(y), 2)))
except (OSError, ValueError) as error:
    fail(f"{args.taps}: {error}")

# Read the IR sources of the configuration
try:
    with open(args.config, "rb") as file:
        config = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{args.config}: {error}")
sources = config.get("power", {}).get("sources")
if not sources:
    fail(f"{args.config}: no [power] sources")

# Compare each rail
if not placed:
    fail(f"{args.taps}: no taps")
for net in sorted(set(placed) | set(sources)):
    given = {(layer, round(float(x), 2), round(float(y), 2)) for layer, x, y in sources.get(net, [])}
    if given != placed.get(net, set()):
        fail(f"{net}: sources {sorted(given - placed.get(net, set()))} are not taps, "
             f"taps {sorted(placed.get(net, set()) - given)} are not sources")
    print(f"power_taps: {net} {len(given)} sources on the layout's taps")
print("PASS power_taps: the IR sources of the configuration are the layout's supply taps")
