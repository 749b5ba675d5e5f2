# ----------------------------------------------------------------------------
# check_clock_ir.py   Clock-buffer IR drop summed over both levels
# ----------------------------------------------------------------------------
# usage: openroad -python -exit -no_init -threads 2 scripts/check_clock_ir.py \
#          [--hop-db ODB] [--hop-ir DIR] [--ring-db ODB] [--ring-ir DIR] [--supply-volts V]
# NXR_HOP_DB, NXR_HOP_IR, NXR_RING_DB and NXR_RING_IR stand in for the options.

import argparse
import csv
import math
import os
import re
import sys
import tomllib

import odb

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# Lintel-NXR specification, section 8.3 "IR drop": 2% at every clock buffer at
# 1.25 times virus power is 1.6% at virus power, and the levels add.
CLOCK_LIMIT_PCT = 1.6

# The sign-off command solves the grid at the SS corner's nom_voltage, and its
# own drop figures are shares of that supply.
SUPPLY_VOLTS = 0.63

# A CLK pin ends the clock tree, except on a clock gate
GATE_PATTERN = re.compile(r"^ICG")

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
results = {"PASS": 0, "FAIL": 0}


def report(name, good, figure, limit, detail=""):
    verdict = "PASS" if good else "FAIL"
    results[verdict] += 1
    print(f"{verdict} {name} {figure} (limit {limit}){' ' + detail if detail else ''}", flush=True)


def finish():
    print(f"{results['PASS']} passed, {results['FAIL']} failed")
    sys.exit(1 if results["FAIL"] or not results["PASS"] else 0)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def default(variable, path):
    return os.environ.get(variable) or os.path.join(root, path)


parser = argparse.ArgumentParser(prog="check_clock_ir.py")
parser.add_argument("--hop-db", default=default("NXR_HOP_DB", "build/nxr_hop/final.odb"))
parser.add_argument("--hop-ir", default=default("NXR_HOP_IR", "build/signoff/nxr_hop/ir"))
parser.add_argument("--ring-db", default=default("NXR_RING_DB", "build/nxr_ring/final.odb"))
parser.add_argument("--ring-ir", default=default("NXR_RING_IR", "build/signoff/nxr_ring/ir"))
parser.add_argument("--supply-volts", type=float, default=SUPPLY_VOLTS)
arguments = parser.parse_args()

supply = arguments.supply_volts
limit = f"{CLOCK_LIMIT_PCT:g}% = {CLOCK_LIMIT_PCT * supply * 10:.2f} mV"
print(f"note: drops are shares of {supply:g} V")


def percent(volts):
    return 100.0 * volts / supply


def load(path, level):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    if block.getName() != level:
        raise RuntimeError(f"{path} holds {block.getName()}, not {level}")
    return block


def plain(name):
    return name.replace("\\", "")


def clock_ports(level):
    """Clock ports of a level, as its limits file names them."""
    path = os.path.join(root, "signoff", f"{level}.limits.toml")
    with open(path, "rb") as stream:
        clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    names = sorted({clock["name"] for clock in clocks})
    if not names:
        raise RuntimeError(f"{path} names no clock")
    return names


def supply_nets(block):
    """Supply nets of a block by name, each marked POWER or GROUND."""
    return {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}


# Dummy loads of the tree count, since they are clock buffers on the same rails.
def clock_cells(block, level):
    """Every cell that the clock passes through from the level's clock ports."""
    todo = []
    for name in clock_ports(level):
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            raise RuntimeError(f"{level} has no connected clock port {name}")
        todo.append(port.getNet())
    seen, cells = set(), {}
    while todo:
        net = todo.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            inst, master = pin.getInst(), pin.getInst().getMaster()
            if master.isBlock():
                continue
            if pin.getMTerm().getName() == "CLK" and not GATE_PATTERN.match(master.getName()):
                continue
            cells[plain(inst.getName())] = inst
            todo.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None)
    if not cells:
        raise RuntimeError(f"no clock buffer found in {level}")
    return cells


def cell_rails(inst):
    """Supply net of each supply pin of a cell: {net name: pin kind}."""
    rails = {}
    for pin in inst.getITerms():
        kind = pin.getMTerm().getSigType()
        if kind in ("POWER", "GROUND") and pin.getNet() is not None:
            rails[pin.getNet().getName()] = kind
    return rails


def read_drops(folder, net, kind):
    """Worst drop in volts at each instance of one net's voltage file. A drop
    on a ground net is a rise above 0 V."""
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        raise RuntimeError(f"no voltage file {path}")
    drops = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        if not rows.fieldnames or not {"Instance", "Voltage"} <= set(rows.fieldnames):
            raise RuntimeError(f"{path} has no Instance and Voltage columns")
        for number, row in enumerate(rows, start=2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                volts = math.nan
            if not math.isfinite(volts):
                raise RuntimeError(f"{path} line {number}: cannot read the voltage '{row['Voltage']}'")
            drop = supply - volts if kind == "POWER" else volts
            name = plain(row["Instance"] or "")
            if not name:
                raise RuntimeError(f"{path} line {number}: no instance name")
            drops[name] = max(drop, drops.get(name, drop))
    if not drops:
        raise RuntimeError(f"{path} holds no row")
    return drops


def worst_at(cells, drops, net, folder):
    """(drop, cell) of the worst cell on one net; a cell without a row fails."""
    wanted = [name for name, inst in cells.items() if net in cell_rails(inst)]
    missing = [name for name in wanted if name not in drops]
    if missing:
        raise RuntimeError(f"{len(missing)} clock cells on {net} have no row in {folder}, first {missing[0]}")
    if not wanted:
        raise RuntimeError(f"no clock cell is on {net}")
    return max((drops[name], name) for name in wanted)


# ----------------------------------------------------------------------------
# Hop level
# ----------------------------------------------------------------------------
# The hop's own drop, from its pins to its cells, at each clock cell
hop = {}
try:
    hop_block = load(arguments.hop_db, "nxr_hop")
    hop_cells = clock_cells(hop_block, "nxr_hop")
    hop_rails = supply_nets(hop_block)
    if sorted(hop_rails.values()) != ["GROUND", "POWER"]:
        raise RuntimeError(f"nxr_hop has supply nets {sorted(hop_rails)}, one power and one ground expected")
    for net, kind in sorted(hop_rails.items()):
        hop[net] = worst_at(hop_cells, read_drops(arguments.hop_ir, net, kind), net, arguments.hop_ir)
except Exception as error:
    report("clock_ir.nxr_hop", False, "-", limit, f"cannot run: {error}")
    finish()

for net, (drop, name) in sorted(hop.items()):
    print(f"figure nxr_hop {net} {percent(drop):.3f}% {drop * 1e3:.2f} mV at {name} "
          f"(worst of {len(hop_cells)} clock cells)")
worst_net = max(hop, key=lambda net: hop[net][0])
print(f"figure nxr_hop worst rail {worst_net} {percent(hop[worst_net][0]):.3f}%")

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# Under each hop the top's drop is its worst at that hop's supply pins on the
# top net that feeds the hop's rail. The top's own clock cells take the top's
# drop alone.
try:
    ring_block = load(arguments.ring_db, "nxr_ring")
    hops = sorted((inst for inst in ring_block.getInsts() if inst.getMaster().getName() == "nxr_hop"),
                  key=lambda inst: inst.getName())
    if len(hops) != 8:
        raise RuntimeError(f"{len(hops)} nxr_hop instances in {arguments.ring_db}, 8 expected")
    ring_rails = supply_nets(ring_block)
    ring_cells = clock_cells(ring_block, "nxr_ring")
    ring_drops = {net: read_drops(arguments.ring_ir, net, kind) for net, kind in sorted(ring_rails.items())}
except Exception as error:
    for net in sorted(hop):
        report(f"clock_ir.hop_cells.{net}", False, "-", limit, f"top part cannot run: {error}")
        report(f"clock_ir.ring_cells.{net}", False, "-", limit, f"top part cannot run: {error}")
    finish()

# Clock cells inside the hops: top drop under the hop plus the hop's own
top_worst = {}
for net, (hop_drop, hop_name) in sorted(hop.items()):
    name = f"clock_ir.hop_cells.{net}"
    try:
        under = []
        for inst in hops:
            pin = inst.findITerm(net)
            if pin is None or pin.getNet() is None:
                raise RuntimeError(f"{inst.getName()}/{net} is not connected")
            top_net = pin.getNet().getName()
            if top_net not in ring_drops or ring_rails[top_net] != hop_rails[net]:
                raise RuntimeError(f"{inst.getName()}/{net} is on {top_net}, not a {hop_rails[net].lower()} net of the top")
            instance = plain(inst.getName())
            if instance not in ring_drops[top_net]:
                raise RuntimeError(f"{instance} has no row in {arguments.ring_ir}/{top_net}.voltage.csv")
            under.append((ring_drops[top_net][instance], instance))
        top_drop, top_name = max(under)
        total = top_drop + hop_drop
        top_worst[net] = max(top_worst.get(net, 0.0), top_drop)
        print(f"figure nxr_ring {net} under hops {percent(top_drop):.3f}% {top_drop * 1e3:.2f} mV at {top_name}")
        report(name, percent(total) <= CLOCK_LIMIT_PCT, f"{percent(total):.3f}%",
               limit, f"{total * 1e3:.2f} mV: top {top_drop * 1e3:.2f} mV under {top_name} "
               f"+ hop {hop_drop * 1e3:.2f} mV at {hop_name}")
    except Exception as error:
        report(name, False, "-", limit, f"cannot run: {error}")

# The top's own clock cells, trunk included
for net, kind in sorted(ring_rails.items()):
    name = f"clock_ir.ring_cells.{net}"
    try:
        drop, cell = worst_at(ring_cells, ring_drops[net], net, arguments.ring_ir)
        top_worst[net] = max(top_worst.get(net, 0.0), drop)
        report(name, percent(drop) <= CLOCK_LIMIT_PCT, f"{percent(drop):.3f}%", limit,
               f"{drop * 1e3:.2f} mV at {cell} (worst of {len(ring_cells)} clock cells)")
    except Exception as error:
        report(name, False, "-", limit, f"cannot run: {error}")

if top_worst:
    worst_net = max(top_worst, key=top_worst.get)
    print(f"figure nxr_ring worst rail {worst_net} {percent(top_worst[worst_net]):.3f}% "
          f"(under hops and at own clock cells)")

finish()
