#!/usr/bin/env python3
# Kit antenna deck on one layout

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])

# Property of a marker that holds the ratio that its rule judged
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
         "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
         "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def error(text):
    print(f"ERROR antenna_deck: {text}")
    sys.exit(2)


def markers(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as problem:
        error(f"{report} cannot be read: {problem}")
    if root.findtext("top-cell") != top:
        error(f"{report} is of cell {root.findtext('top-cell')}, expected {top}")
    categories = {category.findtext("name") for category in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        error(f"{report} has no result for {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        error(f"{report} has no item list")

    found = []
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RULES:
            error(f"{report} has a marker of unknown rule '{rule}'")
        properties = {}
        points = []
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                properties[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box|edge|edge-pair): ", text):
                points += [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
        if not points:
            error(f"{report} has a {rule} marker without a place")
        x = [point[0] for point in points]
        y = [point[1] for point in points]
        ratio = properties.get(RATIO.get(rule.split("_", 1)[-1], ""))
        found.append((rule, min(x), min(y), max(x), max(y), ratio))
    return found


# Edits that make the kit's deck strict: a diffusion counts only where the
# wires of the layer and those below join it to the gate, as for a diode, and
# no longer through a higher metal
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def strict_deck(deck_dir, out):
    text = (deck_dir / "antenna.drc").read_text()
    for pattern, replacement in STRICT_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            error(f"the kit's antenna.drc has no '{pattern}', so the strict copy cannot be made")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count == 0:
        error("the kit's antenna.drc sets no script_dir")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck on a GDS and fail on any marker")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--strict", action="store_true",
                        help="judge a gate's diffusion only where lower layers join it")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    args = parser.parse_args()

    # Find the kit's runner and the layout
    if "PDK_ROOT" not in os.environ:
        error("PDK_ROOT is not set")
    runner = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not runner.is_file():
        error(f"no {runner}")
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        error(f"no {gds}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.lyrdb"):
        old.unlink()

    # Run the deck as the kit's runner does, with the antenna rules alone, or
    # the strict copy in KLayout
    log = out / "antenna_deck.log"
    report = out / f"{gds.stem}_{args.top}_antenna.lyrdb"
    command = [sys.executable, str(runner), f"--path={gds}", f"--topcell={args.top}", f"--run_dir={out}",
               "--antenna_only", f"--density_thr={args.threads}"]
    if args.strict:
        deck = strict_deck(runner.parent / "rule_decks", out)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}"]
    print(f"antenna_deck: {args.top} from {gds}, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=out, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            error(f"the deck ran past {args.timeout} s")
    seconds = time.time() - start
    print(f"antenna_deck: the deck ended with exit code {result.returncode} after {seconds:.0f} s", flush=True)

    # Read its report
    if not report.is_file():
        error(f"the deck wrote no {report.name}; see {log}")
    found = markers(report, args.top)
    if args.strict and result.returncode != 0:
        error(f"KLayout ended with exit code {result.returncode}; see {log}")
    if not args.strict and (result.returncode not in (0, 1) or (result.returncode == 1) != bool(found)):
        error(f"the runner's exit code {result.returncode} disagrees with the {len(found)} markers of {report.name}")

    # List the markers
    with open(out / "markers.txt", "w") as listing:
        for rule, x_min, y_min, x_max, y_max, ratio in found:
            ratio_text = "-" if ratio is None else f"{ratio:.1f}"
            listing.write(f"{rule} {x_min:.3f} {y_min:.3f} {x_max:.3f} {y_max:.3f} ratio {ratio_text}\n")
    counts = {}
    for marker in found:
        counts[marker[0]] = counts.get(marker[0], 0) + 1
    for rule in sorted(counts):
        print(f"antenna_deck: {rule} {counts[rule]}")
    for rule, x_min, y_min, x_max, y_max, ratio in found[:40]:
        ratio_text = "" if ratio is None else f", ratio {ratio:.1f}"
        print(f"  {rule} at ({(x_min + x_max) / 2:.3f}, {(y_min + y_max) / 2:.3f}){ratio_text}")
    if found:
        print(f"FAIL antenna_deck: {len(found)} markers on {args.top}, listed in {out / 'markers.txt'}")
        sys.exit(1)
    print(f"PASS antenna_deck: no marker on {args.top} ({len(RULES)} rules, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
