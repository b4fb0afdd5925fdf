import argparse
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

import odb

from eco_route_wires import (UPPER_REACH_UM, WireError, encode_wire, placed_anew, raw_wire, wire_shapes, wire_signature,
                              wires_over_cells)

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)      # database after the edits, changed nets unrouted
parser.add_argument("--nets", required=True)        # nets that the edits changed
parser.add_argument("--before", default="")         # routed database the ECO started from
parser.add_argument("--output", required=True)
parser.add_argument("--rerouted", required=True)    # written: every net that was routed again
parser.add_argument("--work", required=True)        # folder of the router sessions
parser.add_argument("--drc", required=True)
parser.add_argument("--antennas", required=True)
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--margin", type=float, default=5.0)        # um kept around each routed net
parser.add_argument("--regions", type=int, default=200)         # 4 um regions a group may touch
parser.add_argument("--group-nets", type=int, default=120)      # nets a group may hold
parser.add_argument("--first-iterations", type=int, default=4)
parser.add_argument("--end-iteration", default="")
parser.add_argument("--session", action="store_true")
args = parser.parse_args()
started = time.time()


def fail(message):
    sys.exit(f"eco_route: {message}")


def note(message):
    print(f"eco_route: {message} ({time.time() - started:.0f} s)", flush=True)


# ROUTER SESSION
# Run as a child process. It reads the edited database, keeps what lies near the
# nets to route, holds every other net as fixed special wiring, routes, and writes
# its own database and violation report.
def session():
    from openroad import Design, Tech

    def tcl(command):
        result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"FAILED: $message\"}} "
                                      f"else {{set message}}")
        if result.startswith("FAILED: "):
            fail(f"{command.split()[0]}: {result[8:]}")
        return result

    tech = Tech()
    design = Design(tech)
    design.readDb(args.placed)
    tcl(f"set_thread_count {args.threads}")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    routed = {}
    for name in open(args.nets).read().split():
        net = block.findNet(name)
        if net is None or net.isSpecial():
            fail(f"net {name} to route is not a signal net of {args.placed}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        routed[name] = net

    # Region near the nets to route, on a grid of 1 um tiles. The router still visits
    # every region of the die, but the empty ones cost next to nothing.
    tile = units
    margin = int(args.margin * units)
    kept_tiles = set()

    def kept(x_min, y_min, x_max, y_max):
        for i in range(x_min // tile, x_max // tile + 1):
            for j in range(y_min // tile, y_max // tile + 1):
                if (i, j) in kept_tiles:
                    return True
        return False

    for name, net in routed.items():
        boxes = [guide.getBox() for guide in net.getGuides()]
        if len(net.getITerms()) + len(net.getBTerms()) > 1 and not boxes:
            fail(f"net {name} has no global route")
        boxes += [term.getBBox() for term in net.getITerms()]
        boxes += [term.getBBox() for term in net.getBTerms()]
        for i in range((min(box.xMin() for box in boxes) - margin) // tile,
                       (max(box.xMax() for box in boxes) + margin) // tile + 1):
            for j in range((min(box.yMin() for box in boxes) - margin) // tile,
                           (max(box.yMax() for box in boxes) + margin) // tile + 1):
                kept_tiles.add((i, j))

    removed_cells = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if not kept(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
            removed_cells += 1

    # Pin access is computed afresh. The access points stored by the main route
    # belong to cell patterns that the router numbers anew for the reduced set of
    # cells, and reusing them crashes it when it writes the result back.
    patterns = {inst.getPinAccessIdx() for inst in block.getInsts()} - {-1}
    for library in block.getDataBase().getLibs():
        for master in library.getMasters():
            for pattern in patterns:
                master.clearPinAccess(pattern)
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
        for term in inst.getITerms():
            term.clearPrefAccessPoints()

    removed_boxes = 0
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in list(swire.getWires()):
                    if not kept(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                        odb.dbSBox_destroy(box)
                        removed_boxes += 1

    # Every other net becomes a special net whose wires are special boxes, which
    # the router keeps as they are. The boxes have the COREWIRE shape, because a
    # box without a shape is extended at both ends by the router.
    held = 0
    held_boxes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed:
            continue
        wire = net.getWire()
        shapes = wire_shapes(wire) if wire is not None else []
        if wire is not None:
            odb.dbWire_destroy(wire)
        net.clearGuides()
        net.setSpecial()
        swire = odb.dbSWire_create(net, "ROUTED")
        for kind, item, where in shapes:
            if kind == "via":
                if kept(where[0], where[1], where[0], where[1]):
                    odb.dbSBox_create(swire, item, where[0], where[1], "COREWIRE")
                    held_boxes += 1
            elif kept(where.xMin(), where.yMin(), where.xMax(), where.yMax()):
                special_box(swire, item, where)
                held_boxes += 1
        held += 1
    die = block.getDieArea()
    note(f"session keeps {len(kept_tiles)} of {(die.dx() // tile + 1) * (die.dy() // tile + 1)} tiles, "
         f"{removed_cells} cells and {removed_boxes} supply boxes removed, {held} nets held with {held_boxes} shapes")

    route = f"detailed_route -output_drc {args.drc} -output_maze {args.work}/maze.log -verbose 1"
    if args.end_iteration:
        route += f" -droute_end_iter {args.end_iteration}"
    tcl(route)
    note("detailed route done")

    # New wires must keep 2 um inside the kept region, or the router may have
    # missed a held shape next to them.
    guard = 2 * tile
    for name, net in routed.items():
        if net.getWire() is None:
            continue
        for kind, item, where in wire_shapes(net.getWire()):
            x_min, y_min, x_max, y_max = (where[0], where[1], where[0], where[1]) if kind == "via" else \
                (where.xMin(), where.yMin(), where.xMax(), where.yMax())
            for i in range((x_min - guard) // tile, (x_max + guard) // tile + 1):
                for j in range((y_min - guard) // tile, (y_max + guard) // tile + 1):
                    if (i, j) not in kept_tiles:
                        fail(f"net {name} was routed near the edge of the kept region at ({x_min}, {y_min}), "
                             f"a larger --margin is needed")

    # Long nets that were routed again can break the antenna rules. One repair and
    # route follow when they do.
    if int(tcl(f"check_antennas -report_file {args.antennas}")):
        tcl("repair_antennas")
        tcl(route)
        if int(tcl(f"check_antennas -report_file {args.antennas}")):
            fail(f"antenna violations remain after the repair, see {args.antennas}")
    design.writeDb(args.output)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    note(f"session done, peak memory {peak:.1f} GB")


def special_box(swire, layer, rect):
    # The router reads a special box as a path along its direction, as wide as the
    # other side, and that width must be an even number of units. A box with two
    # odd sides is covered by two boxes one unit apart, and a 1 x 1 patch is
    # widened to 2 x 2.
    x_min, y_min, x_max, y_max = rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()
    width, height = x_max - x_min, y_max - y_min
    horizontal, vertical = odb.dbSBox.HORIZONTAL, odb.dbSBox.VERTICAL
    if height % 2 == 0 and height and (width >= height or width % 2):
        boxes = [(x_min, y_min, x_max, y_max, horizontal)]
    elif width % 2 == 0 and width:
        boxes = [(x_min, y_min, x_max, y_max, vertical)]
    elif width > 1:
        boxes = [(x_min, y_min, x_max - 1, y_max, vertical), (x_min + 1, y_min, x_max, y_max, vertical)]
    elif height > 1:
        boxes = [(x_min, y_min, x_max, y_max - 1, horizontal), (x_min, y_min + 1, x_max, y_max, horizontal)]
    else:
        boxes = [(x_min, y_min, x_min + 2, y_min + 2, vertical)]
    for box in boxes:
        odb.dbSBox_create(swire, layer, *box[:4], "COREWIRE", box[4])


if args.session:
    session()
    sys.exit(0)

# GROUPS
# The router holds on to the memory of every region that it has routed until the end
# of a pass, 13 to 30 MB a region here, so 600 changed nets spread over the die need
# more than 12 GB in one session. They are routed in groups of neighbours instead,
# each in its own session. A group is closed when its guides reach --regions regions
# of 4 x 4 um or it holds --group-nets nets, because many short nets in few regions
# cost memory too. Each session reads the database with the groups before it routed.
full_db = odb.dbDatabase.create()
odb.read_db(full_db, args.placed)
full = full_db.getChip().getBlock()
units = full.getDbUnitsPerMicron()
changed = open(args.nets).read().split()
for name in changed:
    net = full.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is not None:
        fail(f"changed net {name} is missing, special or still routed in {args.placed}")
signals = {net.getName() for net in full.getNets() if not net.isSpecial()}

# WIRES OVER CHANGED CELLS
# A new or resized cell can bring pin and obstruction shapes above M1 (the scan
# flops' D, SE and inner wiring are on M2, as is the CLK pin of ICGx2) under or
# beside a held wire, and the router never checks a held shape against a pin. Held
# nets that overlap or touch a pin of a cell on a changed net are routed again with
# the changed nets, and so are those within UPPER_REACH_UM of a shape above M1 of a
# cell that is new, moved or resized. A margin of two M2 spacings at every cell of
# the changed nets, M1 pins of neighbouring cells included, released 1,865 nets on
# R15, so M1 keeps the margin of touching.
cells = {term.getInst().getName(): term.getInst() for name in changed for term in full.findNet(name).getITerms()}
crossing = wires_over_cells(full, cells.values(), set(changed), margin=1)
if args.before:
    before_db = odb.dbDatabase.create()
    odb.read_db(before_db, args.before)
    anew = [inst for inst in placed_anew(full, before_db.getChip().getBlock()) if inst.getName() in cells]
    odb.dbDatabase.destroy(before_db)
    near = wires_over_cells(full, anew, set(changed), margin=1, upper_margin=int(UPPER_REACH_UM * units))
    note(f"{len(anew)} new, moved or resized cells on changed nets, {len(near)} held nets beside their shapes")
    crossing.update({name: hit for name, hit in near.items() if name not in crossing})
for name, (cell, layer) in sorted(crossing.items()):
    odb.dbWire_destroy(full.findNet(name).getWire())
    changed.append(name)
    note(f"held net {name} crosses or lies beside a pin or obstruction of {cell} on {layer}, routed again")

region = 4 * units
band = 40 * units
order = []
for name in changed:
    net = full.findNet(name)
    boxes = [guide.getBox() for guide in net.getGuides()] + [term.getBBox() for term in net.getITerms()]
    regions = {(i, j) for box in boxes
               for i in range(box.xMin() // region, box.xMax() // region + 1)
               for j in range(box.yMin() // region, box.yMax() // region + 1)}
    x = sum(box.xMin() + box.xMax() for box in boxes) // (2 * len(boxes))
    y = sum(box.yMin() + box.yMax() for box in boxes) // (2 * len(boxes))
    row = y // band
    order.append(((row, x if row % 2 == 0 else -x), name, regions))
order.sort()
groups = []
covered = set()
for _, name, regions in order:
    if groups and len(covered | regions) <= args.regions and len(groups[-1]) < args.group_nets:
        groups[-1].append(name)
        covered |= regions
    else:
        groups.append([name])
        covered = set(regions)
note(f"{len(changed)} changed nets in {len(groups)} groups")

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
current = work / "current.odb"


# SESSIONS
# A held net that covers a changed net's pin leaves a short that the router cannot
# clear by itself. The first session of a group therefore stops after a few
# iterations, and its wires are kept. Every signal net named in a marker, held or
# not, is then routed again in a full session with all other wires held, and once
# more if that session still leaves markers. Before that last session a net in a
# marker loses its non-default rule: the doubled spacing of a clock net whose
# resized driver abuts a row-end tap cell left one M2 spacing marker to VSS through
# every iteration, and the net routed clean with the default rule.
def run_session(name, placed, nets, end_iteration):
    folder = work / name
    folder.mkdir(exist_ok=True)
    (folder / "nets.txt").write_text("\n".join(nets) + "\n")
    command = [args.openroad, "-exit", "-no_splash", "-threads", str(args.threads), "-python", __file__,
               "--session", "--placed", str(placed), "--nets", str(folder / "nets.txt"),
               "--output", str(folder / "routed.odb"), "--rerouted", "-", "--work", str(folder),
               "--drc", str(folder / "drc.rpt"), "--antennas", str(folder / "antennas.log"),
               "--threads", str(args.threads), "--margin", str(args.margin)]
    if end_iteration:
        command += ["--end-iteration", str(end_iteration)]
    with open(folder / "session.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"router session {name} failed, see {folder / 'session.log'}")
    if not (folder / "drc.rpt").is_file():
        fail(f"router session {name} wrote no violation report")
    text = (folder / "drc.rpt").read_text()
    markers = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    named = sorted(set(re.findall(r"net:(\S+)", text)) & signals)
    held = [net for net in named if net not in nets]
    note(f"session {name}: {len(nets)} nets routed, {markers} markers, held nets in markers: {len(held)}")
    return folder, markers, named


def copy_wires(folder, nets):
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, str(folder / "routed.odb"))
    routed = routed_db.getChip().getBlock()
    for inst in routed.getInsts():
        if full.findInst(inst.getName()) is None:
            fail(f"the router session added cell {inst.getName()}, which is not carried over")
    for name in nets:
        source = routed.findNet(name).getWire()
        net = full.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if source is None:
            continue
        ops, data = raw_wire(source)
        try:
            wire = encode_wire(ops, data, routed, net)
        except WireError as error:
            fail(str(error))
        if wire_signature(wire) != wire_signature(source):
            fail(f"net {name}: the copied wire differs from the routed one")
    odb.dbDatabase.destroy(routed_db)


rerouted = []
reports = []
placed = Path(args.placed)
for number, group in enumerate(groups, 1):
    nets = list(group)
    for attempt in "abc":
        end_iteration = args.first_iterations if attempt == "a" else args.end_iteration
        folder, markers, named = run_session(f"group{number}{attempt}", placed, nets, end_iteration)
        copy_wires(folder, nets)
        rerouted += [net for net in nets if net not in rerouted]
        if markers and attempt == "b":
            for name in named:
                rule = full.findNet(name).getNonDefaultRule()
                if rule is not None:
                    full.findNet(name).setNonDefaultRule(None)
                    note(f"net {name} keeps a marker with its non-default rule {rule.getName()}, routed again without it")
        if number < len(groups) or (markers and attempt != "c"):
            odb.write_db(full_db, str(current))
            placed = current
        if not markers or not named:
            break
        nets = named
    reports.append(folder)

Path(args.drc).write_text("".join((folder / "drc.rpt").read_text() for folder in reports))
Path(args.antennas).write_text("".join((folder / "antennas.log").read_text() for folder in reports
                                       if (folder / "antennas.log").exists()))
Path(args.rerouted).write_text("\n".join(rerouted) + "\n")
note(f"wires of {len(rerouted)} nets copied, {len(rerouted) - len(changed)} of them released held nets")

odb.write_db(full_db, args.output)
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
note(f"wrote {args.output}, peak memory of this process {peak:.1f} GB")
