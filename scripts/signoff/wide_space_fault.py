#!/usr/bin/env python3
# Layout with wide TopMetal2 lines too close to others

import argparse

import klayout.db as db

METAL2 = (10, 0)
TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description="Write a small GDS that breaks TM2.bR twice over 100 um, with two "
                                     "8 um lines 4 um apart and with an 8 um line 4 um from a 2 um line, and holds "
                                     "it with an 8 um line 5 um from a 2 um line, and breaks M2.e once with two 0.5 um Metal2 lines 0.22 um "
                                     "apart over 5 um")
    parser.add_argument("--top", default="wide_space_fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    shapes = top.shapes(layout.layer(*TOPMETAL2))

    # Draw two wide lines 4 um apart
    shapes.insert(db.DBox(0.0, 0.0, 100.0, 8.0))
    shapes.insert(db.DBox(0.0, 12.0, 100.0, 20.0))

    # Draw a wide and a narrow line 4 um apart, then 5 um apart
    shapes.insert(db.DBox(0.0, 40.0, 100.0, 48.0))
    shapes.insert(db.DBox(0.0, 52.0, 100.0, 54.0))
    shapes.insert(db.DBox(0.0, 80.0, 100.0, 88.0))
    shapes.insert(db.DBox(0.0, 93.0, 100.0, 95.0))

    # Draw two wide Metal2 lines 0.22 um apart
    metal2 = top.shapes(layout.layer(*METAL2))
    metal2.insert(db.DBox(0.0, 0.0, 5.0, 0.5))
    metal2.insert(db.DBox(0.0, 0.72, 5.0, 1.22))

    layout.write(args.out)
    print(f"wide_space_fault: {args.out} written")


if __name__ == "__main__":
    main()
