#!/usr/bin/env python3
# Isolation clamp removal for the power fault run

import argparse
import re
import sys


def fail(text):
    print(f"remove_clamp: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of azc_top")
    parser.add_argument("--clamp", required=True, help="instance name of the clamp cell, as in the netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    # Find the AND cell by its escaped instance name
    cell = re.compile(r"^ *(sg13g2_and2_\d+) +\\" + re.escape(arguments.clamp) + r" +\((.*?)\);\n",
                      re.MULTILINE | re.DOTALL)
    found = list(cell.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} cells named {arguments.clamp} in {arguments.netlist}")
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)", match.group(2), re.DOTALL))
    if set(pins) != {"A", "B", "X"}:
        fail(f"{arguments.clamp} has pins {sorted(pins)}")

    # Connect the partition side straight to the clamped net. An escaped name ends at a space, so keep it.
    data = pins["A"].rstrip() + " "
    clamped = pins["X"].rstrip() + " "
    text = text[:match.start()] + f" assign {clamped}= {data};\n" + text[match.end():]
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"remove_clamp: {match.group(1)} {arguments.clamp} replaced by a connection from {data.strip()} "
          f"to {clamped.strip()} (enable {pins['B'].strip()}) in {arguments.output}")


if __name__ == "__main__":
    main()
