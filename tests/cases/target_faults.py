# ----------------------------------------------------------------------------
# target_faults.py   Bad database copies for the target checks
# ----------------------------------------------------------------------------
# usage: openroad -python -exit -no_init tests/cases/target_faults.py \
#          FAULT GOOD_ODB BAD_ODB

import sys

import odb

fault, good_path, bad_path = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, good_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def move(name, dx_um, dy_um):
    inst = block.findInst(name)
    if inst is None:
        raise RuntimeError(f"no instance {name}")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + round(dx_um * units), y + round(dy_um * units))
    inst.setPlacementStatus(status)


# Moves logic cells to the SLVT flavour of the same cell until 30% of them are.
def more_slvt():
    logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getMaster().getType() not in {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}]
    # Cells held by dont_touch (the trunk) refuse a new master, so they are left.
    cells = [inst for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_L")
             and not inst.isDoNotTouch()]
    wanted = round(0.30 * len(logic))
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        other = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if other is not None and inst.swapMaster(other):
            swapped += 1
    if swapped < wanted:
        raise RuntimeError(f"only {swapped} of {wanted} cells could be swapped")


# Adds unplaced buffers of 10% of the core area, on top of what is there.
def overfull():
    master = database.findMaster("BUFx12_ASAP7_75t_L")
    core = block.getCoreArea()
    count = int(0.10 * core.dx() * core.dy() / (master.getWidth() * master.getHeight())) + 1
    for index in range(count):
        odb.dbInst.create(block, master, f"fault_buffer_{index}")


if fault == "hop_overfull":
    overfull()
elif fault == "hop_slvt":
    more_slvt()
elif fault == "ring_slvt":
    more_slvt()
elif fault == "ring_channel":
    move("u_hop7", 4.0, 0.0)
elif fault == "ring_band":
    move("u_hop3", 0.0, -2.16)
else:
    raise RuntimeError(f"unknown fault {fault}")

odb.write_db(database, bad_path)
print(f"fault {fault} written to {bad_path}")
