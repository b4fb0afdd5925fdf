import argparse
import sys

import odb

from eco_route_wires import (OPCODE_MASK, PATH, TECH_VIA, UPPER_REACH_UM, X, Y, encode_wire, placed_anew, raw_wire,
                              wires_over_cells)

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["open", "held", "beside"])
parser.add_argument("--odb", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--before", default="")         # the start database, for the beside fault
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
changed = set(open(args.nets).read().split())


def path_start(ops, index):
    while ops[index] & OPCODE_MASK != PATH:
        index -= 1
    return index


def rewrite(net, skip_path):
    ops, data = raw_wire(net.getWire())
    odb.dbWire_destroy(net.getWire())
    encode_wire(ops, data, block, net, skip_path)


# OPEN CHANGED NET
# The first via down to M1 of a changed net is removed, so that its pin is cut off.
def open_net():
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        ops, data = raw_wire(net.getWire())
        for index, op in enumerate(ops):
            if op & OPCODE_MASK == TECH_VIA and odb.dbTechVia_getTechVia(db.getTech(), data[index]).getBottomLayer().getName() == "M1":
                rewrite(net, path_start(ops, index))
                return name
    sys.exit("eco_route_faults: no changed net with a via to M1")


# MOVED HELD NET
# The first straight segment of the first held net in name order is removed.
def move_held():
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.isSpecial() or net.getName() in changed or net.getWire() is None:
            continue
        ops, data = raw_wire(net.getWire())
        for index in range(len(ops) - 3):
            if ops[index] & OPCODE_MASK == PATH and ops[index + 1] & OPCODE_MASK == X \
                    and ops[index + 3] & OPCODE_MASK in (X, Y):
                rewrite(net, index)
                return net.getName()
    sys.exit("eco_route_faults: no held net with a segment")


# CELL MOVED UNDER A HELD WIRE
# A copy of the start database in which one cell of a changed net, which the ECO left
# in place and beside which a held wire runs above M1, stands one site to the east.
# Read as the start, it makes that cell one that the ECO moved, with the held wire
# beside it.
def beside():
    if not args.before:
        sys.exit("eco_route_faults: the beside fault needs --before")
    before_db = odb.dbDatabase.create()
    odb.read_db(before_db, args.before)
    before = before_db.getChip().getBlock()
    cells = {term.getInst().getName(): term.getInst() for name in changed if block.findNet(name) is not None
             for term in block.findNet(name).getITerms()}
    moved = {inst.getName() for inst in placed_anew(block, before)}
    kept = [cells[name] for name in sorted(cells) if name not in moved]
    near = wires_over_cells(block, kept, changed, margin=1, upper_margin=int(UPPER_REACH_UM * block.getDbUnitsPerMicron()))
    if not near:
        sys.exit("eco_route_faults: no held wire beside a kept cell of a changed net")
    net, (cell, layer) = sorted(near.items())[0]
    inst = before.findInst(cell)
    x, y = inst.getLocation()
    inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    odb.write_db(before_db, args.output)
    return f"{net} beside {cell} on {layer}"


if args.fault == "beside":
    print(f"eco_route_faults: beside fault: {beside()}")
    sys.exit(0)
name = open_net() if args.fault == "open" else move_held()
print(f"eco_route_faults: {args.fault} fault on net {name}")
odb.write_db(db, args.output)
