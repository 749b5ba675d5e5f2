#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wells_case.py   Writes a bad input for scripts/check_wells.py
# ----------------------------------------------------------------------------
"""usage: wells_case.py OUTPUT_GDS

Writes a small GDS (it is generated here and not committed): a top cell with
a child block, two n-well strips in the block and one in the top, and a tap
cell on two of the three strips. The strip in the block without a tap must
make check_wells.py fail.
"""

import sys

import klayout.db as db


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    nwell = layout.layer(1, 0)
    tap = layout.create_cell("TAPCELL_CASE")
    tap.shapes(nwell).insert(db.Box(0, 0, 432, 1080))
    block = layout.create_cell("BLOCK_CASE")
    block.shapes(nwell).insert(db.Box(0, 0, 40000, 1080))
    block.shapes(nwell).insert(db.Box(0, 4000, 40000, 5080))
    block.insert(db.CellInstArray(tap.cell_index(), db.Trans(1000, 0)))
    top = layout.create_cell("TOP_CASE")
    top.shapes(nwell).insert(db.Box(0, 20000, 40000, 21080))
    top.insert(db.CellInstArray(tap.cell_index(), db.Trans(2000, 20000)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
