# ----------------------------------------------------------------------------
# check_targets.py   Utilization, channel and SLVT targets of both levels
# ----------------------------------------------------------------------------
# usage: openroad -python -exit -no_init -threads 2 scripts/check_targets.py \
#          [--hop-db ODB] [--ring-db ODB]
# NXR_HOP_DB and NXR_RING_DB stand in for the options.

import argparse
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Lintel-NXR specification, section 9.1 "Hop core"
UTILIZATION_LIMIT_PCT = 46.0

# Lintel-NXR specification, section 8.1 "Outline and partitions"
CHANNEL_LIMIT_UM = 12.0
HOP_COUNT        = 8

# Lintel-NXR specification, section 11 "Verification"
SLVT_LIMIT_PCT = 25.0

# ASAP7 cell names and LEF classes
FLAVOUR_PATTERN  = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_FLAVOUR     = "SL"
FILL_PATTERN     = re.compile(r"^(FILLER|DECAP)")
TAP_PATTERN      = re.compile(r"^TAPCELL")
FILL_TYPES       = {"CORE_SPACER"}
PHYSICAL_TYPES   = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
results = {"PASS": 0, "FAIL": 0}


def report(name, good, figure, limit, detail=""):
    verdict = "PASS" if good else "FAIL"
    results[verdict] += 1
    print(f"{verdict} {name} {figure} (limit {limit}){' ' + detail if detail else ''}", flush=True)


def check(name, limit, body):
    """Runs one check; body returns (good, figure, detail). Any error fails it."""
    try:
        good, figure, detail = body()
    except Exception as error:
        report(name, False, "-", limit, f"cannot run: {error}")
        return
    report(name, good, figure, limit, detail)


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

parser = argparse.ArgumentParser(prog="check_targets.py")
parser.add_argument("--hop-db", default=os.environ.get("NXR_HOP_DB"))
parser.add_argument("--ring-db", default=os.environ.get("NXR_RING_DB"))
arguments = parser.parse_args()

hop_path = arguments.hop_db or os.path.join(root, "build/nxr_hop/final.odb")

# Until the top is routed, its channels are measured on the placed database.
# Its SLVT share is judged on the routed one only, since repair and the clock
# tree still change the cells.
if arguments.ring_db:
    ring_path = channel_path = arguments.ring_db
else:
    ring_path = os.path.join(root, "build/nxr_ring/final.odb")
    channel_path = ring_path
    if not os.path.isfile(ring_path):
        channel_path = os.path.join(root, "build/nxr_ring/place.odb")
        print(f"note: {ring_path} does not exist, so channels are measured on {channel_path}")

loaded = {}


def load(path, level):
    """The top block of a database, which must be the given level."""
    if path not in loaded:
        if not os.path.isfile(path):
            raise RuntimeError(f"no database {path}")
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None or database.getChip() is None:
            raise RuntimeError(f"cannot read {path}")
        loaded[path] = database
    block = loaded[path].getChip().getBlock()
    if block.getName() != level:
        raise RuntimeError(f"{path} holds {block.getName()}, not {level}")
    return block


def area_um2(master, units):
    return master.getWidth() * master.getHeight() / units / units


def is_fill(master):
    return master.getType() in FILL_TYPES or bool(FILL_PATTERN.match(master.getName()))


# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------
# Cells and taps count, fill and decap do not, and the SRAMs count whole.
def utilization():
    block = load(hop_path, "nxr_hop")
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_um2 = core.dx() * core.dy() / units / units
    if core_um2 <= 0:
        raise RuntimeError("the core area is empty")
    cells = taps = macros = fill = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = area_um2(master, units)
        if is_fill(master):
            fill += area
        elif master.isBlock():
            macros += area
        else:
            cells += area
            if master.getType() == "CORE_WELLTAP" or TAP_PATTERN.match(master.getName()):
                taps += area
    if not macros:
        raise RuntimeError("no SRAM found")
    figure = 100.0 * (cells + macros) / core_um2
    detail = (f"cells {cells:.1f} um2 (taps {taps:.1f} included), SRAMs {macros:.1f} um2, "
              f"core {core_um2:.1f} um2, fill and decap {fill:.1f} um2 not counted")
    return figure <= UTILIZATION_LIMIT_PCT, f"{figure:.2f}%", detail


check("utilization.nxr_hop", f"{UTILIZATION_LIMIT_PCT:g}%", utilization)

# ----------------------------------------------------------------------------
# Channels and bands
# ----------------------------------------------------------------------------
def hop_row():
    """The hop instances from west to east, with their boxes in um."""
    block = load(channel_path, "nxr_ring")
    units = block.getDbUnitsPerMicron()
    hops = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "nxr_hop":
            continue
        if not inst.isPlaced():
            raise RuntimeError(f"{inst.getName()} is not placed")
        box = inst.getBBox()
        hops.append((box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units, inst.getName()))
    if len(hops) != HOP_COUNT:
        raise RuntimeError(f"{len(hops)} nxr_hop instances, {HOP_COUNT} expected")
    core = block.getCoreArea()
    edges = (core.xMin() / units, core.yMin() / units, core.xMax() / units, core.yMax() / units)
    return sorted(hops), edges


def widest(widths):
    """Verdict, figure and detail of a set of named widths."""
    name, worst = max(widths.items(), key=lambda item: item[1])
    overlaps = [key for key, width in widths.items() if width < 0]
    listing = " ".join(f"{key}={width:.3f}" for key, width in widths.items())
    if overlaps:
        return False, f"{worst:.3f}um", f"overlap at {', '.join(overlaps)}; {listing}"
    return worst <= CHANNEL_LIMIT_UM, f"{worst:.3f}um", f"widest {name}; {listing}"


def channels():
    hops, _ = hop_row()
    widths = {f"{west[4]}-{east[4]}": east[0] - west[2] for west, east in zip(hops, hops[1:])}
    return widest(widths)


def north_band():
    hops, edges = hop_row()
    return widest({hop[4]: edges[3] - hop[3] for hop in hops})


def south_band():
    hops, edges = hop_row()
    return widest({hop[4]: hop[1] - edges[1] for hop in hops})


check("channels.nxr_ring", f"{CHANNEL_LIMIT_UM:g}um", channels)
check("north_band.nxr_ring", f"{CHANNEL_LIMIT_UM:g}um", north_band)
check("south_band.nxr_ring", f"{CHANNEL_LIMIT_UM:g}um", south_band)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Counted over the level's own logic cells. Fill, decap, taps and antenna
# cells are left out, since they carry no logic, and so are the hop and SRAM
# blocks.
def slvt_share(path, level):
    block = load(path, level)
    total = slvt = 0
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or FILL_PATTERN.match(name) or TAP_PATTERN.match(name):
            continue
        flavour = FLAVOUR_PATTERN.search(name)
        if not flavour:
            unknown.add(name)
            continue
        total += 1
        slvt += flavour.group(1) == SLVT_FLAVOUR
    if unknown:
        raise RuntimeError(f"flavour unknown for {', '.join(sorted(unknown)[:5])}")
    if not total:
        raise RuntimeError("no logic cell found")
    figure = 100.0 * slvt / total
    return figure <= SLVT_LIMIT_PCT, f"{figure:.2f}%", f"{slvt} of {total} cells"


check("slvt_share.nxr_hop", f"{SLVT_LIMIT_PCT:g}%", lambda: slvt_share(hop_path, "nxr_hop"))
check("slvt_share.nxr_ring", f"{SLVT_LIMIT_PCT:g}%", lambda: slvt_share(ring_path, "nxr_ring"))

print(f"{results['PASS']} passed, {results['FAIL']} failed")
sys.exit(1 if results["FAIL"] else 0)
