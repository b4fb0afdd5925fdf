import argparse
import re
import sys

import odb


def fault_outline(block):
    core = block.getCoreArea()
    narrow = odb.Rect(core.xMin(), core.yMin(), core.xMax() - core.dx() // 5, core.yMax())
    block.setCoreArea(narrow)
    print(f"outline: core narrowed from {core.dx()} to {narrow.dx()} database units")


def fault_pins(block):
    die = block.getDieArea()
    bterm = block.findBTerm("irq")
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    x = (die.xMin() + die.xMax()) // 2
    odb.dbBox.destroy(box)
    odb.dbBox_create(pin, layer, x, die.yMin(), x + height, die.yMin() + width)
    print(f"pins: irq moved to the south edge on {layer.getName()}")


def fault_vt(block, database):
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and not inst.isDoNotTouch()
             and re.search(r"_ASAP7_75t_[LR]$", inst.getMaster().getName())]
    total = sum(1 for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"))
    swapped = 0
    for inst in cells:
        if swapped >= 0.15 * total:
            break
        twin = database.findMaster(re.sub(r"_[LR]$", "_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"vt: {swapped} of {total} cells swapped to SLVT")


def fault_eco(block):
    spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")),
                    key=lambda inst: inst.getName())
    gates = [inst for inst in spares if not inst.getName().endswith("_tie")]
    loose, untied, moved, removed = gates[0], gates[1], gates[2], gates[3]
    loose.setDoNotTouch(False)
    for term in untied.getITerms():
        if term.isInputSignal():
            untied.setDoNotTouch(False)
            term.disconnect()
            untied.setDoNotTouch(True)
            break
    x, y = moved.getLocation()
    moved.setLocation(x + 60 * block.getDbUnitsPerMicron(), y)
    name = removed.getName()
    removed.setDoNotTouch(False)
    odb.dbInst_destroy(removed)
    print(f"eco: {loose.getName()} not dont_touch, {untied.getName()} untied, "
          f"{moved.getName()} moved 60 um, {name} removed")


# One fill cell shifted by one site: a change of the base layers.
def fault_base(block):
    fillers = sorted((inst for inst in block.getInsts() if inst.getMaster().isFiller()),
                     key=lambda inst: inst.getName())
    if not fillers:
        sys.exit("faulty_layout: no fill cell to move")
    filler = fillers[0]
    x, y = filler.getLocation()
    filler.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    print(f"base: {filler.getName()} moved by one site")


# Every buffer of the clk_reg tree becomes the weakest RVT buffer, so its insertion
# delay rises well above that of clk. The nets stay as they were, so the good
# database's parasitics still apply.
def fault_clock(block, database):
    weak = database.findMaster("BUFx2_ASAP7_75t_R")
    pending = [block.findBTerm("clk_reg").getNet()]
    swapped = 0
    while pending:
        net = pending.pop()
        for term in net.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y")
                if inst.getMaster() != weak and inst.swapMaster(weak):
                    swapped += 1
                if output.getNet() is not None:
                    pending.append(output.getNet())
    print(f"clock: {swapped} buffers of the clk_reg tree swapped to {weak.getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["outline", "pins", "vt", "eco", "clock", "base"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.source)
    if database.getChip() is None:
        sys.exit(f"faulty_layout: {args.source} holds no design")
    block = database.getChip().getBlock()
    if args.fault == "outline":
        fault_outline(block)
    elif args.fault == "pins":
        fault_pins(block)
    elif args.fault == "vt":
        fault_vt(block, database)
    elif args.fault == "eco":
        fault_eco(block)
    elif args.fault == "base":
        fault_base(block)
    else:
        fault_clock(block, database)
    odb.write_db(database, args.target)


if __name__ == "__main__":
    main()
