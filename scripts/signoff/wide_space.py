#!/usr/bin/env python3
# Space beside wide metal lines on one layout

import argparse
import json
import os
import sys
import time
from pathlib import Path

import klayout.db as db

# The kit's rules on the space beside a line wider than a width over a run
# longer than a length: GDS layer and the prefix of the rule's figures in the
# kit's rule table
RULES = {
    "M1.e": ((8, 0), "M1_e"), "M1.f": ((8, 0), "M1_f"),
    "M2.e": ((10, 0), "Mn_e"), "M2.f": ((10, 0), "Mn_f"),
    "M3.e": ((30, 0), "Mn_e"), "M3.f": ((30, 0), "Mn_f"),
    "M4.e": ((50, 0), "Mn_e"), "M4.f": ((50, 0), "Mn_f"),
    "M5.e": ((67, 0), "Mn_e"), "M5.f": ((67, 0), "Mn_f"),
    "TM2.bR": ((134, 0), "TM2_bR"),
}


def error(text):
    print(f"ERROR wide_space: {text}")
    sys.exit(2)


def figures(prefix):
    table = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    try:
        rules = json.loads(table.read_text())["drc_rules"]
        return float(rules[prefix]), float(rules[f"{prefix}_w"]), float(rules[f"{prefix}_cr"])
    except (OSError, KeyError, ValueError) as problem:
        error(f"{table} gives no figures for {prefix}: {problem}")


def main():
    parser = argparse.ArgumentParser(description="Find every pair of facing edges closer than a rule's space, over "
                                     "a projected run longer than its length, where one edge belongs to a line wider "
                                     "than its width, two wide lines facing each other included")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", default="all", help="comma-separated, or 'all'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        error("PDK_ROOT is not set")
    names = list(RULES) if args.rules == "all" else args.rules.split(",")
    unknown = [name for name in names if name not in RULES]
    if unknown:
        error(f"unknown rules {', '.join(unknown)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the layout
    print(f"wide_space: {args.top} from {args.gds}", flush=True)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as problem:
        error(f"{args.gds} cannot be read: {problem}")
    if not layout.has_cell(args.top):
        error(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    store = db.DeepShapeStore()
    store.threads = args.threads
    dbu = layout.dbu

    found = []
    for name in names:
        start = time.time()
        (number, datatype), prefix = RULES[name]
        space, width, run = figures(prefix)
        metal = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)), store)
        metal.merge()

        # Keep the parts of the layer wider than the width, as the kit's deck does
        half = round(width / 2 / dbu)
        wide = metal.sized(-half).sized(half)

        # Measure from every edge of the layer to the wide parts without
        # shielding, since a wide line's own edge otherwise shields the line
        # that it faces. Each pair of wide lines is found from both sides.
        pairs = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                       round(run / dbu) + 1, None, False)
        boxes = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                        for pair in pairs.each()})
        for left, bottom, right, top_edge in boxes:
            found.append((name, left * dbu, bottom * dbu, right * dbu, top_edge * dbu))
        count = len(boxes)
        print(f"wide_space: {name} {count} (space {space} um beside lines over {width} um, run over {run} um, "
              f"{metal.count()} polygons, {time.time() - start:.0f} s)", flush=True)

    # List the markers
    with open(out / "markers.txt", "w") as listing:
        for name, x_min, y_min, x_max, y_max in found:
            listing.write(f"{name} {x_min:.3f} {y_min:.3f} {x_max:.3f} {y_max:.3f}\n")
    for name, x_min, y_min, x_max, y_max in found[:40]:
        print(f"  {name} at ({(x_min + x_max) / 2:.2f}, {(y_min + y_max) / 2:.2f})")
    if found:
        print(f"FAIL wide_space: {len(found)} markers on {args.top}, listed in {out / 'markers.txt'}")
        sys.exit(1)
    print(f"PASS wide_space: no marker on {args.top} ({', '.join(names)})")


if __name__ == "__main__":
    main()
