import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

UNITS = ["hmb_arbiter", "hmb_regs"]            # the ECO1 and ECO2 units
GATES = {"NAND2x1": 4, "NOR2x1": 4, "INVx2": 4, "BUFx2": 4,
         "AOI22x1": 4, "OAI22x1": 4, "XOR2x1": 4, "AND2x2": 4}
TIES = {"TIELOx1": 1}
RADIUS = 20.0                                  # um from the centroid of the unit's flops

failures = []


def fail(message):
    failures.append(message)


def kind(inst):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", inst.getMaster().getName())


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def instance_names(rtl):
    text = Path(rtl).read_text()
    names = {}
    for module in UNITS:
        match = re.search(rf"\b{module}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text)
        if match is None:
            sys.exit(f"check_eco: no instance of {module} in {rtl}")
        names[module] = match.group(1)
    return names


def tie_driver(net):
    if net is None:
        return None
    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) == 1 and drivers[0].getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH"):
        return drivers[0]
    return None


def check_unit(block, module, instance, report, used):
    units = block.getDbUnitsPerMicron()

    # UNIT POSITION
    flops = [centre(inst) for inst in block.getInsts()
             if inst.getName().startswith(instance + ".") and inst.getMaster().isSequential()]
    if not flops:
        fail(f"no flops found under {instance} ({module})")
        return
    x = sum(point[0] for point in flops) / len(flops)
    y = sum(point[1] for point in flops) / len(flops)

    # SPARES BY KIND
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{instance}_")]
    found = Counter(kind(inst) for inst in spares)
    for name, wanted in {**GATES, **TIES}.items():
        if found[name] < wanted:
            fail(f"{instance}: {found[name]} spare {name}, {wanted} wanted")
    for name in sorted(set(found) - set(GATES) - set(TIES)):
        fail(f"{instance}: spare of unlisted kind {name}")

    # EACH SPARE
    farthest = 0.0
    ties = set()
    in_use = []
    for inst in spares:
        name = inst.getName()
        if not inst.isPlaced():
            fail(f"{name} is not placed")
            continue
        if not inst.isDoNotTouch():
            fail(f"{name} is not dont_touch")
        spare_x, spare_y = centre(inst)
        distance = math.hypot(spare_x - x, spare_y - y) / units
        farthest = max(farthest, distance)
        if distance > RADIUS:
            fail(f"{name} is {distance:.1f} um from the centre of {instance}")
        signals = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
        if kind(inst) in TIES:
            ties.add(name)
            continue
        # A spare that a metal-only ECO uses drives a net, and its other inputs stay tied.
        if name in used:
            output = [term for term in signals if term.isOutputSignal()]
            if not output or output[0].getNet() is None:
                fail(f"{name} is listed as used, but its output is open")
            elif not [load for load in output[0].getNet().getITerms() if load.isInputSignal()]:
                fail(f"{name} is listed as used, but its output drives nothing")
            for term in signals:
                if term.isInputSignal() and term.getNet() is None:
                    fail(f"{name}/{term.getMTerm().getName()} is open")
            in_use.append(name)
            continue
        for term in signals:
            pin = term.getMTerm().getName()
            if term.isInputSignal():
                tie = tie_driver(term.getNet())
                if tie is None:
                    fail(f"{name}/{pin} is not tied")
                elif not tie.getName().startswith(f"spare_{instance}_"):
                    fail(f"{name}/{pin} is tied by {tie.getName()}, not by a spare tie of {instance}")
            elif term.isOutputSignal() and term.getNet() is not None:
                fail(f"{name}/{pin} drives {term.getNet().getName()}, so the gate is in use")
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None:
                fail(f"{name}/{term.getMTerm().getName()} has no supply")

    # TIE NETS
    for name in sorted(ties):
        output = [term for term in block.findInst(name).getITerms() if term.isOutputSignal()]
        loads = [term.getInst().getName() for term in output[0].getNet().getITerms()
                 if not term.isOutputSignal()] if output and output[0].getNet() else []
        if not loads:
            fail(f"{name} drives nothing")
        strangers = [load for load in loads if not load.startswith(f"spare_{instance}_")]
        if strangers:
            fail(f"{name} also drives {len(strangers)} cells that are not spares, such as {strangers[0]}")

    gates = sum(1 for inst in spares if kind(inst) in GATES)
    report.append(f"{instance} ({module}): spare gates {gates}, tie cells {len(ties)}, "
                  f"farthest {farthest:.1f} um from the centre of its {len(flops)} flops "
                  f"at ({x / units:.1f}, {y / units:.1f}) um, in use {len(in_use)}")
    for name in in_use:
        report.append(f"    in use: {name}")
    for name in sorted(found):
        report.append(f"    {name:<10}{found[name]:>4}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--report")
    parser.add_argument("--used", help="spares that the revision's ECOs use, one name a line")
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        sys.exit(f"check_eco: cannot read database '{args.odb}'")
    if not Path(args.rtl).is_file():
        sys.exit(f"check_eco: cannot read top RTL '{args.rtl}'")
    names = instance_names(args.rtl)
    used = set()
    if args.used:
        if not Path(args.used).is_file():
            sys.exit(f"check_eco: cannot read the list of used spares '{args.used}'")
        used = {line.split()[0] for line in Path(args.used).read_text().splitlines()
                if line.strip() and not line.startswith("#")}
        if not used:
            sys.exit(f"check_eco: {args.used} names no spare")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_eco: {args.odb} holds no design")

    report = [f"database {args.odb}", ""]
    for module, instance in names.items():
        check_unit(chip.getBlock(), module, instance, report, used)
    found = {inst.getName() for inst in chip.getBlock().getInsts()}
    for name in sorted(used - found):
        fail(f"{name} is listed as used, but the database has no such spare")
    report += [f"ECO FAIL: {message}" for message in failures]
    report.append("ECO FAIL" if failures else "ECO PASS")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
