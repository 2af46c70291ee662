#!/usr/bin/env python3
"""Bad fill for the metal density check"""

# Writes a copy of a filled GDS without its Metal3 fill, and with a solid Metal5 fill plate of 900 um
# in the lower left corner, so that Metal3 misses its minimums and one corner of Metal5 its window maximum.
# The GDS it writes is generated and is not committed, since it follows the layout.

import sys

import klayout.db as db

METAL3_FILL = (30, 22)
METAL5_FILL = (67, 22)
PLATE_UM = 900.0


def main():
    good, bad = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(good)
    top = layout.cell("wae")
    if top is None:
        sys.exit(f"make_bad_gds: no cell wae in {good}")

    # Take the Metal3 fill away in every cell
    index = layout.find_layer(*METAL3_FILL)
    removed = 0
    if index is not None:
        for cell in layout.each_cell():
            removed += cell.shapes(index).size()
            cell.shapes(index).clear()
    if removed == 0:
        sys.exit(f"make_bad_gds: {good} has no Metal3 fill")
    print(f"make_bad_gds: took away {removed} Metal3 fill shapes")

    # Lay a solid Metal5 fill plate in the lower left corner
    outline = top.dbbox()
    plate = db.DBox(outline.left, outline.bottom, outline.left + PLATE_UM, outline.bottom + PLATE_UM)
    top.shapes(layout.layer(*METAL5_FILL)).insert(plate)
    print(f"make_bad_gds: laid a Metal5 fill plate over {plate}")

    layout.write(bad)
    print(f"make_bad_gds: wrote {bad}")


if __name__ == "__main__":
    main()
