#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Reads a GDS back in KLayout and lists its top cells, cells, layers and size.")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True, help="file of figures for check_views.py")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    layers = [f"{layer}/{datatype}" for layer, datatype in sorted((info.layer, info.datatype) for info in layout.layer_infos())]

    lines = [f"gds/top_cells {' '.join(cell.name for cell in tops)}",
             f"gds/cells {layout.cells()}",
             f"gds/empty_cells {len(empty)} {' '.join(empty)}",
             f"gds/layers {len(layers)} {' '.join(layers)}",
             f"gds/dbu {layout.dbu}"]
    if len(tops) == 1:
        box = tops[0].dbbox()
        lines.append(f"gds/bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
        lines.append(f"gds/instances {tops[0].child_instances()}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
