#!/usr/bin/env python3
# Kit TopMetal2 rules on one layout

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RULES = ["TM2.a", "TM2.b", "TM2.bR"]


def error(text):
    print(f"ERROR topmetal2_deck: {text}")
    sys.exit(2)


def markers(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as problem:
        error(f"{report} cannot be read: {problem}")
    if root.findtext("top-cell") != top:
        error(f"{report} is of cell {root.findtext('top-cell')}, expected {top}")
    categories = {(category.findtext("name") or "").strip("'") for category in root.iter("category")}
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
        points = []
        for value in item.iter("value"):
            text = value.text or ""
            if re.match(r"(polygon|box|edge|edge-pair): ", text):
                points += [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
        if not points:
            error(f"{report} has a {rule} marker without a place")
        x = [point[0] for point in points]
        y = [point[1] for point in points]
        found.append((rule, min(x), min(y), max(x), max(y)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Run the TopMetal2 table of the kit's main deck, with its "
                                     "recommended rules, on a GDS and fail on any marker")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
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
    for old in list(out.glob("*.lyrdb")) + list(out.glob("*.log")):
        old.unlink()

    # Run the table as the kit's runner does
    log = out / "topmetal2_deck.log"
    report = out / f"{gds.stem}_{args.top}_topmetal2.lyrdb"
    command = [sys.executable, str(runner), f"--path={gds}", f"--topcell={args.top}", f"--run_dir={out}",
               "--table=topmetal2"]
    print(f"topmetal2_deck: {args.top} from {gds}, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=out, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            error(f"the deck ran past {args.timeout} s")
    seconds = time.time() - start
    print(f"topmetal2_deck: the deck ended with exit code {result.returncode} after {seconds:.0f} s", flush=True)

    # Require the deck's own log to show the recommended rules on and run
    deck_logs = list(out.glob(f"{gds.stem}_{args.top}_topmetal2.log"))
    if not deck_logs:
        error(f"the deck wrote no log of the table; see {log}")
    text = deck_logs[0].read_text(errors="replace")
    for line in ["RECOMMENDED enabled: true", "Executing rule TM2.bR", "KLayout DRC run for tables 'topmetal2' completed"]:
        if line not in text:
            error(f"{deck_logs[0].name} lacks '{line}'")

    # Read its report
    if not report.is_file():
        error(f"the deck wrote no {report.name}; see {log}")
    found = markers(report, args.top)
    if result.returncode not in (0, 1) or (result.returncode == 1) != bool(found):
        error(f"the runner's exit code {result.returncode} disagrees with the {len(found)} markers of {report.name}")

    # List the markers
    with open(out / "markers.txt", "w") as listing:
        for rule, x_min, y_min, x_max, y_max in found:
            listing.write(f"{rule} {x_min:.3f} {y_min:.3f} {x_max:.3f} {y_max:.3f}\n")
    counts = {}
    for marker in found:
        counts[marker[0]] = counts.get(marker[0], 0) + 1
    for rule in RULES:
        print(f"topmetal2_deck: {rule} {counts.get(rule, 0)}")
    for rule, x_min, y_min, x_max, y_max in found[:40]:
        print(f"  {rule} at ({(x_min + x_max) / 2:.3f}, {(y_min + y_max) / 2:.3f})")
    if found:
        print(f"FAIL topmetal2_deck: {len(found)} markers on {args.top}, listed in {out / 'markers.txt'}")
        sys.exit(1)
    print(f"PASS topmetal2_deck: no marker on {args.top} ({len(RULES)} rules, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
