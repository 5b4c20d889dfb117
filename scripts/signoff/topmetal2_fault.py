#!/usr/bin/env python3
# Layout with a wide TopMetal2 line too close to a narrow one

import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description="Write a small GDS with an 8 um TopMetal2 line 4 um from a 2 um "
                                     "line over 100 um, which breaks TM2.bR, and the same pair 5 um apart, which "
                                     "does not")
    parser.add_argument("--top", default="topmetal2_fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    shapes = top.shapes(layout.layer(*TOPMETAL2))

    # Draw the pair 4 um apart, then the pair 5 um apart
    shapes.insert(db.DBox(0.0, 0.0, 100.0, 8.0))
    shapes.insert(db.DBox(0.0, 12.0, 100.0, 14.0))
    shapes.insert(db.DBox(0.0, 40.0, 100.0, 48.0))
    shapes.insert(db.DBox(0.0, 53.0, 100.0, 55.0))

    layout.write(args.out)
    print(f"topmetal2_fault: {args.out} written")


if __name__ == "__main__":
    main()
