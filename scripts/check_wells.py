#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_wells.py   Every n-well of a level's GDS reaches a tap cell
# ----------------------------------------------------------------------------
"""usage: check_wells.py GDS [TAP_PREFIX]

Reads the GDS flat, hardened partitions included, merges the n-well layer
(1/0 in the ASAP7 layer map) and counts the n-well pieces that touch no tap
cell (cells whose name starts with TAP_PREFIX, TAPCELL by default) at any
level of the hierarchy. Prints one PASS or FAIL line and exits 1 on FAIL, on
a GDS that cannot be read, and on a GDS with no n-well or no tap.

This stands in for the sign-off command's own well check at the top level,
which counts the hops' n-wells but not the hops' taps.
"""

import sys

import klayout.db as db

NWELL = (1, 0)


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip())
        return 2
    path = sys.argv[1]
    prefix = sys.argv[2] if len(sys.argv) == 3 else "TAPCELL"
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a missing or unreadable file fails the check
        print(f"FAIL wells - cannot read {path}: {error}")
        return 1
    top = layout.top_cell()
    if top is None:
        print(f"FAIL wells - {path} has no top cell")
        return 1

    wells = db.Region(top.begin_shapes_rec(layout.layer(*NWELL))).merged()
    taps = db.Region()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        cell = layout.cell(instances.inst_cell().cell_index())
        if cell.name.startswith(prefix):
            taps.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
        instances.next()

    if wells.is_empty() or taps.is_empty():
        print(f"FAIL wells - {path} has {wells.count()} n-wells and {taps.count()} taps")
        return 1
    untapped = wells.not_interacting(taps)
    dbu = layout.dbu
    if untapped.count():
        places = ", ".join(
            f"{polygon.bbox().center().x * dbu:.3f},{polygon.bbox().center().y * dbu:.3f} um"
            for polygon in list(untapped.each())[:5])
        print(f"FAIL wells - {untapped.count()} of {wells.count()} n-wells of {top.name} reach no tap: {places}")
        return 1
    print(f"PASS wells - all {wells.count()} n-wells of {top.name} reach one of its {taps.count()} taps, partitions' included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
