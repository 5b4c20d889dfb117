#!/usr/bin/env python3
# Layout with one long wire on a gate

import argparse
import sys

import klayout.db as db

METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main():
    parser = argparse.ArgumentParser(description="Write a small GDS in which one cell input has a long Metal2 "
                                     "wire and no diode, taken from the cells of a level's GDS")
    parser.add_argument("--gds", required=True, help="layout to take the cell from")
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--length", type=float, default=1000.0, help="um of Metal2")
    parser.add_argument("--top", default="antenna_fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    if not source.has_cell(args.cell):
        sys.exit(f"ERROR antenna_fault: {args.gds} has no cell {args.cell}")

    # Copy the cell into a new layout under its own top cell
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell(args.cell)
    cell.copy_tree(source.cell(args.cell))
    top = layout.create_cell(args.top)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans()))

    # Find the input's Metal1 shape under its label
    label = None
    for shape in cell.shapes(layout.layer(*METAL1_LABEL)).each():
        if shape.is_text() and shape.text_string == args.pin:
            label = shape.dtext.position()
    if label is None:
        sys.exit(f"ERROR antenna_fault: {args.cell} has no label {args.pin}")
    metal1 = [shape.dbbox() for shape in cell.shapes(layout.layer(*METAL1)).each()
              if shape.dbbox().contains(label)]
    if not metal1:
        sys.exit(f"ERROR antenna_fault: no Metal1 under the label {args.pin} of {args.cell}")

    # Join a Via1 and a long Metal2 wire to it, and nothing else
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(label.x - 0.095, label.y - 0.095, label.x + 0.095, label.y + 0.095))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(label.x - 0.15, label.y - 0.15, label.x + args.length,
                                                     label.y + 0.15))
    layout.write(args.out)
    print(f"antenna_fault: {args.out} holds {args.cell} with {args.length:.0f} um of Metal2 on {args.pin}, "
          f"{0.3 * args.length:.1f} um2")


if __name__ == "__main__":
    main()
