import os
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
UTILIZATION = (46.0, 2.0)        # percent, tolerance
ASPECT = (1.6, 0.05)
DATA_CHANNEL = (22.0, 0.5)       # um
INTEGRITY_CHANNEL = (13.34, 0.5)
FLUSH = 0.1
NORTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
CHAINS = 8

failures = []


def fail(message):
    failures.append(message)


def settings():
    values = {}
    for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def load(path):
    if not path or not Path(path).is_file():
        raise SystemExit(f"check_floorplan: cannot read database '{path}'")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def wrapper_index(inst):
    parts = re.split(r"[./]", inst.getName().replace("\\", ""))
    numbers = re.findall(r"\d+", "/".join(parts[:-1]))
    if not numbers:
        raise SystemExit(f"check_floorplan: macro {inst.getName()} has no numbered wrapper")
    return int(numbers[-1])


def macros(block, master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(found, key=wrapper_index)


def within(value, target):
    return abs(value - target[0]) <= target[1]


# UTILIZATION AND OUTLINE
def check_outline(block):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    area = width * height
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / area
    print(f"outline: core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, "
          f"utilization {utilization:.1f}% (scan netlist, taps and macros)")
    if not within(utilization, UTILIZATION):
        fail(f"utilization {utilization:.1f}% is not within {UTILIZATION[1]} points of {UTILIZATION[0]}%")
    if not within(width / height, ASPECT):
        fail(f"aspect {width / height:.3f} is not {ASPECT[0]}")


# The later database keeps the die and core of the floorplan, so the outline checked
# there holds for it too.
def check_same_outline(floorplan, later):
    for name, before, after in (("die", floorplan.getDieArea(), later.getDieArea()),
                                ("core", floorplan.getCoreArea(), later.getCoreArea())):
        corners = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (before, after)]
        if corners[0] != corners[1]:
            fail(f"{name} of the checked database is {microns(later, after.dx()):.2f} x "
                 f"{microns(later, after.dy()):.2f} um, not that of the floorplan")


# MACROS
def check_macros(block):
    core = block.getCoreArea()
    bottom = microns(block, core.yMin())
    data = macros(block, "fakeram_256x128")
    integrity = macros(block, "fakeram7_2048x39")
    tag = macros(block, "fakeram7_64x21")
    if (len(data), len(integrity), len(tag)) != (8, 4, 2):
        fail(f"found {len(data)} data, {len(integrity)} integrity and {len(tag)} tag macros")
        return
    for inst in data + integrity + tag:
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"{inst.getName()} has orientation {inst.getOrient()}")
    for row, channel in ((data, DATA_CHANNEL), (integrity, INTEGRITY_CHANNEL)):
        for inst in row:
            if microns(block, inst.getBBox().yMin()) - bottom > FLUSH:
                fail(f"{inst.getName()} is not flush with the south edge")
        for first, second in zip(row[0::2], row[1::2]):
            if (first.getOrient(), second.getOrient()) != ("MY", "R0"):
                fail(f"{first.getName()} and {second.getName()} do not face each other (MY, R0)")
            gap = microns(block, second.getBBox().xMin() - first.getBBox().xMax())
            if not within(gap, channel):
                fail(f"channel between {first.getName()} and {second.getName()} is {gap:.2f} um")
        lefts = [inst.getBBox().xMin() for inst in row]
        if lefts != sorted(lefts):
            fail(f"{row[0].getMaster().getName()} macros are not in index order from the west")
    if microns(block, data[0].getBBox().xMin() - core.xMin()) > FLUSH:
        fail("data pair 0 is not in the west corner")
    if integrity[0].getBBox().xMin() < data[-1].getBBox().xMax():
        fail("the integrity macros are not east of the data row")
    if microns(block, core.xMax() - integrity[-1].getBBox().xMax()) > FLUSH:
        fail("the last integrity macro is not flush with the east edge")
    data_top = max(inst.getBBox().yMax() for inst in data)
    centre = (core.xMin() + core.xMax()) / 2
    for inst in tag:
        box = inst.getBBox()
        if box.yMin() < data_top:
            fail(f"{inst.getName()} is not above the data row")
        if abs((box.xMin() + box.xMax()) / 2 - centre) > 0.1 * core.dx():
            fail(f"{inst.getName()} is not at the centre of the core")
    print(f"macros: {len(data)} data, {len(integrity)} integrity, {len(tag)} tag, R0 and MY only")


# KEEP-OUTS
def check_keepouts(block, config):
    halo_x = float(config["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron()
    halo_y = float(config["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron()
    fences = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fences.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    inside = 0
    for row in block.getRows():
        box = row.getBBox()
        for left, low, right, high in fences:
            if box.xMax() > left and box.xMin() < right and box.yMax() > low and box.yMin() < high:
                inside += 1
                if inside <= 5:
                    print(f"keep-out: row {row.getName()} reaches into the halo of a macro")
                break
    if inside:
        fail(f"{inside} rows reach into macro halos")
    mouths = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    if len(mouths) != 4:
        fail(f"found {len(mouths)} soft blockages, expected one at each data channel mouth")
    print(f"keep-outs: halo {config['MACRO_ROWS_HALO_X']} um kept, {len(mouths)} channel mouths")


# PINS
def check_pins(block):
    die = block.getDieArea()
    order_file = Path(os.environ.get("NORTH_PINS", ROOT / "flow" / "north_pins.txt"))
    order = [line.strip() for line in order_file.read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    north, west = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {bterm.getName()} is not placed")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        name = bterm.getName()
        if box.yMax() == die.yMax():
            north.append((box.xMin(), name))
            if layer not in NORTH_LAYERS:
                fail(f"north pin {name} is on {layer}")
        elif box.xMin() == die.xMin():
            west.append(name)
            if layer not in WEST_LAYERS:
                fail(f"west pin {name} is on {layer}")
        else:
            fail(f"port {name} is on neither the north nor the west edge")
    placed = [name for _, name in sorted(north)]
    if placed != order:
        first = next((i for i, (a, b) in enumerate(zip(placed, order)) if a != b), min(len(placed), len(order)))
        found = placed[first] if first < len(placed) else "nothing"
        wanted = order[first] if first < len(order) else "nothing"
        fail(f"north pin {first} is {found}, the order file has {wanted}")
    for name in west:
        if not re.match(r"(s_axil_|irq|clk|core_rst_n|reg_rst_n|scan_|test_mode)", name):
            fail(f"port {name} is on the west edge")
    xs = sorted(x for x, _ in north)
    pitch = min((b - a for a, b in zip(xs, xs[1:])), default=0)
    print(f"pins: {len(north)} north, {len(west)} west, "
          f"north pitch at least {microns(block, pitch):.3f} um")


# SCAN CHAINS
# The walk is bounded only to stop on a loop. Run R11 had clock paths deeper than
# 20 cells (tree levels, long-wire buffers and the clk_reg delay chain).
def clock_port(iterm):
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return "deeper than 200 cells"


# The SI pins and ports that a net reaches, past buffers and inverters that the
# resizer puts on the chain, and past the scan_out gates.
def forward(net, flops):
    pins, ports = [], set()
    pending = [net]
    while pending:
        current = pending.pop()
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for term in current.getITerms():
            inst = term.getInst()
            name = inst.getMaster().getName()
            if term.getMTerm().getName() == "SI" and inst.getName() in flops:
                pins.append(term)
            elif term.isInputSignal() and (re.match(r"(BUF|INV|HB)", name) or (
                    inst.getName().startswith("scan_out_gate_") and term.getMTerm().getName() == "A")):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return pins, ports


def samples_port(flop):
    net = flop.findITerm("D").getNet()
    for _ in range(4):
        if net is None:
            return False
        if net.getBTerms():
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    seen = set()
    chains = 0
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            fail(f"scan chain {chain} has no ports")
            continue
        net = start.getNet()
        length = 0
        clocks = set()
        last = None
        reaches = False
        while net is not None:
            following, ports = forward(net, flops)
            reaches = end.getName() in ports
            if len(following) != 1:
                break
            flop = following[0].getInst()
            if flop.getName() in seen:
                fail(f"scan chain {chain} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            clocks.add(clock_port(flop.findITerm("CLK")))
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        if not length or not reaches:
            fail(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        expected = {"clk_reg"} if chain == CHAINS - 1 else {"clk"}
        if clocks != expected:
            fail(f"scan chain {chain} holds flops of {sorted(map(str, clocks))}, expected {sorted(expected)}")
        if samples_port(last):
            fail(f"scan chain {chain} ends on {last.getName()}, which samples a port")
        chains += 1
        print(f"scan: chain {chain} has {length} flops")
    if len(seen) != len(flops):
        fail(f"{len(flops) - len(seen)} scan flops are on no chain")
    if chains != CHAINS:
        fail(f"{chains} of {CHAINS} scan chains are stitched")


# ROUTING LAYERS
def check_layers(block, config):
    limits = tomllib.loads((ROOT / "signoff" / "hmb_engine.limits.toml").read_text())
    top = limits["routing"]["top_layer"]
    if config.get("MAX_ROUTING_LAYER") != top:
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the limit is {top}")
    tech = block.getDataBase().getTech()
    ceiling = tech.findLayer(top).getRoutingLevel()
    above = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > ceiling:
                above.add(net.getName())
                break
    if above:
        fail(f"{len(above)} signal nets are routed above {top}, such as {sorted(above)[0]}")
    high = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBPins()
            and bterm.getBPins()[0].getBoxes()[0].getTechLayer().getRoutingLevel() > ceiling]
    if high:
        fail(f"{len(high)} signal pins lie above {top}, such as {high[0]}")
    print(f"layers: signal routing up to {top}")


def main():
    config = settings()
    for key in ("MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if key not in config:
            raise SystemExit(f"check_floorplan: flow/config.mk does not set {key}")
    _, floorplan = load(os.environ.get("CHECK_FLOORPLAN_ODB"))
    check_outline(floorplan)
    _, placed = load(os.environ.get("CHECK_ODB"))
    check_same_outline(floorplan, placed)
    check_macros(placed)
    check_keepouts(placed, config)
    check_pins(placed)
    check_scan(placed)
    check_layers(placed, config)
    for message in failures:
        print(f"FLOORPLAN FAIL: {message}")
    if failures:
        sys.exit(1)
    print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
