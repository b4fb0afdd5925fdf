import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

from eco_route_wires import WireError, layer_boxes, wire_shapes

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"ECO MASKS FAIL: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return database.getChip().getBlock()


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


# Every box of every wire, special wiring and pin shape, by layer. A via counts with
# its cut and both metal boxes.
def shapes(block):
    boxes = Counter()
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        x, y = box.getViaXY()
                        for part in via.getBoxes():
                            boxes[(part.getTechLayer().getName(), net.getName(), part.xMin() + x,
                                   part.yMin() + y, part.xMax() + x, part.yMax() + y)] += 1
                    else:
                        boxes[(box.getTechLayer().getName(), net.getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax())] += 1
        wire = net.getWire()
        if wire is None:
            continue
        try:
            for layer, rect in layer_boxes(wire_shapes(wire)):
                boxes[(layer, "", rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())] += 1
        except WireError as error:
            fail(f"net {net.getName()}: {error}")
    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                boxes[(box.getTechLayer().getName(), port.getName(), box.xMin(), box.yMin(),
                       box.xMax(), box.yMax())] += 1
    return boxes


before, after = read(args.before), read(args.after)
units = before.getDbUnitsPerMicron()
old_cells, new_cells = instances(before), instances(after)
differ = sorted(name for name in set(old_cells) | set(new_cells) if old_cells.get(name) != new_cells.get(name))
old_shapes, new_shapes = shapes(before), shapes(after)
removed = old_shapes - new_shapes
added = new_shapes - old_shapes
layers = [layer.getName() for layer in before.getDataBase().getTech().getLayers()]
changed = [layer for layer in layers if any(key[0] == layer for key in removed + added)]

lines = [f"before {args.before}", f"after  {args.after}", "",
         f"cells with another master, place, orientation or status: {len(differ)}"]
lines += [f"    {name}" for name in differ[:20]]
lines += ["", f"{'layer':<8}{'shapes before':>15}{'removed':>10}{'added':>10}"]
for layer in layers:
    total = sum(count for key, count in old_shapes.items() if key[0] == layer)
    gone = sum(count for key, count in removed.items() if key[0] == layer)
    new = sum(count for key, count in added.items() if key[0] == layer)
    if total or gone or new:
        lines.append(f"{layer:<8}{total:>15}{gone:>10}{new:>10}")
lines += ["", f"masks changed: {' '.join(changed) if changed else 'none'}"]
if differ:
    lines.append(f"ECO MASKS FAIL: {len(differ)} cells differ, such as {differ[0]}, so the base layers changed")
else:
    lines.append(f"ECO MASKS PASS: base layers equal, {len(changed)} wiring layers changed")
text = "\n".join(lines) + "\n"
Path(args.report).write_text(text)
print(text, end="")
sys.exit(1 if differ else 0)
