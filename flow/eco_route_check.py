import argparse
import re
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

from eco_route_wires import UPPER_REACH_UM, layer_boxes, placed_anew, wire_shapes, wire_signature, wires_over_cells

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)      # routed database the ECO started from
parser.add_argument("--after", required=True)       # routed database of the ECO
parser.add_argument("--nets", required=True)        # nets that the ECO changed
parser.add_argument("--drc", required=True)         # router's violation report
parser.add_argument("--antennas", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()
started = time.time()

failures = []
lines = []


def fail(message):
    failures.append(message)
    lines.append(f"ECO ROUTE FAIL: {message}")


def note(message):
    lines.append(message)
    print(f"eco_route_check: {message} ({time.time() - started:.0f} s)", flush=True)


# ROUTER MARKERS
drc = Path(args.drc)
if not drc.is_file():
    fail(f"no router report at {drc}")
else:
    markers = len(re.findall(r"^\s*violation type:", drc.read_text(), re.MULTILINE))
    if markers:
        fail(f"detailed routing left {markers} markers, see {drc}")
    note(f"router markers: {markers}")

# DATABASES
tech = Tech()
design = Design(tech)
design.readDb(args.after)
after = design.getBlock()
before_db = odb.dbDatabase.create()
odb.read_db(before_db, args.before)
before = before_db.getChip().getBlock()
changed = set(open(args.nets).read().split())

# HELD WIRING
# Every net that the ECO did not change keeps its encoded wire, opcode for opcode.
held = 0
differ = []
for net in before.getNets():
    name = net.getName()
    if net.isSpecial() or name in changed:
        continue
    other = after.findNet(name)
    if other is None:
        note(f"net {name} was removed by the ECO")
        continue
    old = wire_signature(net.getWire()) if net.getWire() is not None else ""
    new = wire_signature(other.getWire()) if other.getWire() is not None else ""
    if old != new:
        differ.append(name)
    held += 1
for name in differ[:20]:
    fail(f"held net {name}: wiring differs from {args.before}")
if len(differ) > 20:
    fail(f"{len(differ) - 20} more held nets differ")
note(f"held nets compared: {held}, differing: {len(differ)}")

for net in after.getNets():
    if not net.isSpecial() and before.findNet(net.getName()) is None and net.getName() not in changed:
        fail(f"new net {net.getName()} is not in the list of changed nets")


def special_signature(net):
    words = []
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia()
            words.append(f"{via.getName() if via else box.getTechLayer().getName()} {box.xMin()} {box.yMin()} "
                         f"{box.xMax()} {box.yMax()} {box.getWireShapeType()}")
    return words


supplies = 0
for net in before.getNets():
    if not net.isSpecial():
        continue
    other = after.findNet(net.getName())
    if other is None or not other.isSpecial() or special_signature(net) != special_signature(other):
        fail(f"special net {net.getName()}: wiring differs from {args.before}")
    supplies += 1
note(f"special nets compared: {supplies}")

# CHANGED NETS
# Every terminal of a changed net must touch one connected set of its wire shapes.
# Shapes connect where they overlap or abut on one layer, and a via joins its
# layers.


def touch(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def corners(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def components(items):
    parent = list(range(len(items)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if any(layer == other_layer and touch(rect, other_rect)
                   for layer, rect in items[i] for other_layer, other_rect in items[j]):
                parent[root(i)] = root(j)
    return [root(i) for i in range(len(items))]


def terminal_boxes(net):
    terminals = []
    for term in net.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(layer.getName(), corners(rect)) for layer, rect in term.getGeometries()]
        terminals.append((f"{term.getInst().getName()}/{term.getMTerm().getName()}", boxes))
    for term in net.getBTerms():
        boxes = [(box.getTechLayer().getName(), corners(box)) for pin in term.getBPins() for box in pin.getBoxes()]
        terminals.append((term.getName(), boxes))
    return terminals


opens = 0
checked = 0
for name in sorted(changed):
    net = after.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in {args.after}")
        continue
    terminals = terminal_boxes(net)
    if len(terminals) < 2:
        continue
    checked += 1
    if net.getWire() is None:
        fail(f"changed net {name} has no wire")
        opens += 1
        continue
    shapes = [[(layer, corners(rect)) for layer, rect in layer_boxes([shape])] for shape in wire_shapes(net.getWire())]
    items = [boxes for _, boxes in terminals] + shapes
    roots = components(items)
    groups = set(roots)
    if len(groups) > 1:
        loose = [terminals[i][0] for i in range(len(terminals)) if roots[i] != roots[0]]
        pieces = sum(1 for i in range(len(terminals), len(items)) if roots[i] != roots[0])
        fail(f"changed net {name} is not connected: {len(groups)} parts, "
             f"terminals apart from {terminals[0][0]}: {' '.join(loose) or 'none'}, loose wire shapes: {pieces}")
        opens += 1
note(f"changed nets checked for opens: {checked}, open: {opens}")

# WIRES OVER THE CELLS OF CHANGED NETS
# The router reports no short between a held wire and a pin, so every wire near
# these cells is compared with their pin and obstruction shapes. Touching counts.
# Nor does it report a rule between a held wire and a pin or obstruction above M1,
# so no held wire may come within UPPER_REACH_UM of such a shape of a cell that is
# new, moved or resized.
cells = {term.getInst().getName(): term.getInst() for name in changed if after.findNet(name) is not None
         for term in after.findNet(name).getITerms()}
crossing = wires_over_cells(after, cells.values(), margin=1)
for name, (cell, layer) in sorted(crossing.items())[:20]:
    fail(f"net {name} overlaps a pin or obstruction of another net in {cell} on {layer}")
if len(crossing) > 20:
    fail(f"{len(crossing) - 20} more nets overlap pins or obstructions")
note(f"cells of changed nets checked for overlapping wires: {len(cells)}, nets over them: {len(crossing)}")
anew = [inst for inst in placed_anew(after, before) if inst.getName() in cells]
near = wires_over_cells(after, anew, changed, margin=1,
                        upper_margin=int(UPPER_REACH_UM * after.getDbUnitsPerMicron()))
for name, (cell, layer) in sorted(near.items())[:20]:
    fail(f"held net {name} lies within {UPPER_REACH_UM} um of a pin or obstruction of {cell} on {layer}")
if len(near) > 20:
    fail(f"{len(near) - 20} more held nets lie beside new, moved or resized cells")
note(f"new, moved or resized cells checked for held wires beside them: {len(anew)}, held nets beside them: {len(near)}")

# UNROUTED NETS
unrouted = [net.getName() for net in after.getNets()
            if not net.isSpecial() and net.getWire() is None and len(terminal_boxes(net)) > 1]
for name in unrouted[:20]:
    fail(f"net {name} has no wire")
note(f"unrouted nets: {len(unrouted)}")

# ANTENNAS
result = design.evalTclString(f"if {{[catch {{check_antennas -report_file {args.antennas}}} message]}} "
                              f"{{set message \"FAILED: $message\"}} else {{set message}}")
if result.startswith("FAILED") or not result.strip().isdigit():
    fail(f"check_antennas did not run: {result}")
elif int(result):
    fail(f"{result} antenna violations, see {args.antennas}")
else:
    note("antenna violations: 0")

Path(args.report).write_text("\n".join(lines + [f"ECO ROUTE {'FAIL' if failures else 'PASS'}"]) + "\n")
for failure in failures:
    print(f"ECO ROUTE FAIL: {failure}")
if failures:
    sys.exit(f"eco_route_check: {len(failures)} failures, see {args.report}")
print("ECO ROUTE PASS")
