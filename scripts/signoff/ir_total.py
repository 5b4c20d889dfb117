#!/usr/bin/env python3
# Static IR drop over both levels

import argparse
import json
import re
import sys

# Rail of each level's supply net at the top. The partition's own VDD is VDD_SW at the top.
RAILS = {
    "azc_top": {"VDD": "VDD", "VDD_SW": "VDD_SW", "VSS": "VSS"},
    "azc_part": {"VDD": "VDD_SW", "VSS": "VSS"},
}
ORDER = ["VDD", "VDD_SW", "VSS"]

DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$")
TOTAL = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
WINDOW = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)")
BLOCK = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


def fail(text):
    print(f"FAIL ir_total: {text}")
    sys.exit(1)


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"{what}: '{text}' is not a number")


def field(data, path, what):
    for key in path:
        if not isinstance(data, dict) or key not in data:
            fail(f"{what}: no {'.'.join(path)}")
        data = data[key]
    return data


def read_level(name, path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"{name}: {path} can't be read ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"{name}: {path} is not JSON ({error})")
    # A variant of a level, such as azc_top-eco, is named NAME-VARIANT
    if str(report.get("name")).split("-")[0] != name:
        fail(f"{path} is the report of {report.get('name')}, not {name}")
    print(f"ir_total: {name} from {path}, verdict {report.get('verdict')}")

    # Drop of each supply net, worst point
    drops = {}
    for item in field(report, ["checks", "ir", "items"], f"{name} ir check"):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][5:]
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{name}: ir item {item['name']} reads '{item.get('text')}'")
        percent = number(match.group(1), f"{name} {net} drop")
        millivolts = number(match.group(2), f"{name} {net} drop")
        if percent <= 0:
            fail(f"{name}: {net} drop of {percent} %")
        drops[net] = (percent, millivolts, match.group(3))
    for net in RAILS[name]:
        if net not in drops:
            fail(f"{name}: no IR drop for {net}")
    for net in drops:
        if net not in RAILS[name]:
            fail(f"{name}: IR drop for {net}, which maps to no rail")

    # Workload power and the time it is averaged over
    items = {item.get("name"): item for item in field(report, ["checks", "power", "items"], f"{name} power check")}
    if "total" not in items:
        fail(f"{name}: the power check has no total")
    match = TOTAL.match(items["total"].get("text", ""))
    if not match:
        fail(f"{name}: power total reads '{items['total'].get('text')}'")
    power = number(field(report, ["figures", "power_mw"], name), f"{name} power_mw")
    run_ns = number(field(report, ["figures", "workload_ns"], name), f"{name} workload_ns")
    notes = " ".join(field(report, ["checks", "power", "notes"], f"{name} power check"))
    window = WINDOW.search(notes)
    if window:
        start, end = number(window.group(1), name), number(window.group(2), name)
    else:
        start, end = 0.0, run_ns
    blocks = {block: number(watts, name) for block, watts in BLOCK.findall(notes)}
    return {
        "drops": drops, "power": power, "run": match.group(2), "mode": match.group(3), "corner": match.group(4),
        "start": start, "end": end, "blocks": blocks, "figures": report.get("figures", {}),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off report.json of azc_top")
    parser.add_argument("--part", required=True, help="sign-off report.json of azc_part")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    arguments = parser.parse_args()

    top = read_level("azc_top", arguments.top)
    part = read_level("azc_part", arguments.part)

    # Busy window of the workload
    busy_start = number(field(top, ["figures", "bench_busy_start_ns"], "azc_top"), "bench_busy_start_ns")
    busy_end = number(field(top, ["figures", "bench_busy_end_ns"], "azc_top"), "bench_busy_end_ns")
    busy = busy_end - busy_start
    if busy <= 0:
        fail(f"busy window {busy_start} to {busy_end} ns")
    print(f"ir_total: workload {top['run']}, solver busy from {busy_start:.0f} to {busy_end:.0f} ns ({busy:.0f} ns), "
          f"mode {top['mode']}, corner {top['corner']}")
    if (part["run"], part["mode"], part["corner"]) != (top["run"], top["mode"], top["corner"]):
        fail(f"azc_part's power is from {part['run']} {part['mode']} {part['corner']}, not the top's")

    # The top counts each partition with the partition report's own power, so both must agree
    if "azc_part" not in top["blocks"]:
        fail("the top's power check does not say what azc_part counts with")
    if abs(top["blocks"]["azc_part"] - part["power"]) > 0.01 + 0.001 * part["power"]:
        fail(f"the top counts azc_part with {top['blocks']['azc_part']} mW, its report gives {part['power']:.2f} mW")

    # A level averaged over more than the busy window can have drawn all of its energy inside it,
    # so its drops are scaled by the ratio of the two times to bound the busy power.
    for name, level in (("azc_top", top), ("azc_part", part)):
        if level["start"] > busy_start + 1 or level["end"] < busy_end - 1:
            fail(f"{name} power is averaged from {level['start']:.0f} to {level['end']:.0f} ns, "
                 f"which does not cover the busy window")
        level["factor"] = (level["end"] - level["start"]) / busy
        print(f"ir_total: {name} power {level['power']:.2f} mW, averaged from {level['start']:.0f} to "
              f"{level['end']:.0f} ns, scaled by {level['factor']:.3f} to the busy window")
    factors = {"VDD": top["factor"], "VDD_SW": max(top["factor"], part["factor"]),
               "VSS": max(top["factor"], part["factor"])}

    # Supply of the power corner, which the percentages refer to
    match = re.search(r"_(\d+)p(\d+)V_", top["corner"])
    if not match:
        fail(f"no supply voltage in the corner name {top['corner']}")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    for name, level in (("azc_top", top), ("azc_part", part)):
        for net, (percent, millivolts, _) in level["drops"].items():
            supply = millivolts / percent / 10
            if abs(supply - volts) > 0.025 * volts:
                fail(f"{name} {net}: {millivolts} mV is {percent} % of {supply:.3f} V, not of {volts} V")

    # Add the levels' worst drops a rail, which bounds the drop at any one point
    print(f"ir_total: static drop in percent of {volts:.2f} V: sign-off's figure, then scaled to the busy window; "
          f"limit {arguments.limit} % at {arguments.scale} times the workload power")
    print(f"{'rail':8} {'azc_top':>15} {'azc_part':>15} {'sum':>7} {'x' + str(arguments.scale):>7} {'limit':>6}  verdict")
    over = []
    for rail in ORDER:
        total = 0.0
        columns = []
        for name, level in (("azc_top", top), ("azc_part", part)):
            nets = [net for net, mapped in RAILS[name].items() if mapped == rail]
            if not nets:
                columns.append(f"{'-':>15}")
                continue
            factor = factors[rail] if name == "azc_top" else part["factor"]
            percent = level["drops"][nets[0]][0]
            total += percent * factor
            columns.append(f"{percent:7.3f} {percent * factor:7.3f}")
        scaled = total * arguments.scale
        verdict = "pass" if scaled <= arguments.limit else "FAIL"
        if verdict != "pass":
            over.append(f"{rail} {scaled:.3f} %")
        print(f"{rail:8} {columns[0]} {columns[1]} {total:7.3f} {scaled:7.3f} {arguments.limit:6.2f}  {verdict}")
    for name, level in (("azc_top", top), ("azc_part", part)):
        for net, (percent, millivolts, where) in sorted(level["drops"].items()):
            print(f"  {name} {net} ({RAILS[name][net]} at the top): {percent} %, {millivolts} mV at {where}")

    if over:
        fail(f"{', '.join(over)} over {arguments.limit} %")
    print(f"PASS ir_total: every rail within {arguments.limit} % at {arguments.scale} times the workload power")


if __name__ == "__main__":
    main()
