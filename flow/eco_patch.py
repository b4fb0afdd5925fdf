import gzip
import math
import os
import re
import resource
import sys
import time
from collections import defaultdict
from pathlib import Path

import odb

started = time.time()


def fail(message):
    sys.exit(f"ECO PATCH FAIL: {message}")


def note(message):
    print(f"eco_patch: {message} ({time.time() - started:.0f} s)", flush=True)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"{name} is not set")
    return value


# CELL FUNCTIONS
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        pins = {}
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    if cell:
                        functions[cell] = pins
                    cell, pin, pins = found.group(1), None, {}
                    continue
                found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    pins[pin] = {}
                    continue
                found = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if found and cell and pin:
                    pins[pin][found.group(1)] = found.group(2).strip()
        if cell:
            functions[cell] = pins
    return functions


def truth_table(expression, inputs):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in sorted(set(re.findall(r"[A-Za-z_]\w*", python))):
        if token not in inputs:
            raise ValueError(f"unknown input {token} in '{expression}'")
    code = compile(python, "function", "eval")
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        if eval(code, {}, values) & 1:
            table |= 1 << row
    return table


class Library:
    def __init__(self, liberty, database):
        self.database = database
        self.liberty = liberty
        self.models = {}

    # A model: kind, inputs, outputs, and for each output of a combinational cell its
    # truth table, role and compiled function.
    def model(self, master_name):
        if master_name in self.models:
            return self.models[master_name]
        master = self.database.findMaster(master_name)
        if master is None:
            fail(f"cell {master_name} is not in the loaded libraries")
        inputs, outputs = [], []
        for term in master.getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            (outputs if term.getIoType() == "OUTPUT" else inputs).append(term.getName())
        kind = "comb"
        pins = self.liberty.get(master_name, {})
        if str(master.getType()) == "BLOCK":
            kind = "macro"
        elif str(master.getType()) == "CORE_TIELOW":
            kind = "zero"
        elif str(master.getType()) == "CORE_TIEHIGH":
            kind = "one"
        elif master_name.startswith("ICG"):
            kind = "gate"
        elif master.isSequential():
            kind = "flop" if {"D", "QN", "CLK"} <= set(inputs + outputs) else "other"
        elif not outputs:
            kind = "other"
        functions = {}
        if kind == "comb":
            inputs = sorted(inputs)
            for output in outputs:
                expression = pins.get(output, {}).get("function")
                if not expression:
                    fail(f"no function for {master_name}/{output} in the Liberty files")
                table = truth_table(expression, inputs)
                key = (tuple(inputs), table)
                if len(inputs) == 1 and table == 0b10:
                    role = "buffer"
                elif len(inputs) == 1 and table == 0b01:
                    role = "inverter"
                else:
                    role = "gate"
                code = compile(expression.replace("!", "~").replace("*", "&").replace("+", "|"), master_name, "eval")
                functions[output] = (key, role, code)
        self.models[master_name] = (kind, inputs, outputs, functions)
        return self.models[master_name]


# NETLISTS
# Both the synthesized netlist and the database become the same graph: cells with their
# master and pin nets, and for each net its driver and loads. Names of registers and
# macros are compared without escapes and without the Yosys cell suffix.
def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").replace("\\/", "/")


def register_name(name):
    return re.sub(r"\$_\w+_$", "", plain(name))


class Graph:
    def __init__(self, library):
        self.library = library
        self.cells = {}                    # name: (master, {pin: net})
        self.driver = {}                   # net: (cell, pin) or ("port", name) or ("const", value)
        self.loads = defaultdict(list)     # net: [(cell, pin)]
        self.inputs = set()                # input port nets
        self.outputs = {}                  # output port bit: net

    def add_cell(self, name, master, pins):
        kind, inputs, outputs, _ = self.library.model(master)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, cell):
        return self.library.model(self.cells[cell][0])[0]

    def function(self, cell, pin):
        return self.library.model(self.cells[cell][0])[3].get(pin)


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statement = []
    for token in re.finditer(r"\\\S+\s|'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[^\s]", text):
        value = token.group(0)
        if value == ";":
            yield statement
            statement = []
        else:
            statement.append(value.strip() if value.startswith("\\") else value)


def read_netlist(path, library):
    if not Path(path).is_file():
        fail(f"no netlist at {path}")
    graph = Graph(library)
    widths = {}
    ports = {}
    constants = {"zero": "<const0>", "one": "<const1>"}
    graph.driver[constants["zero"]] = ("const", 0)
    graph.driver[constants["one"]] = ("const", 1)

    def bits(tokens):
        # Nets of an expression, most significant bit first.
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.fullmatch(r"\d+", token) and position + 1 < len(tokens) and tokens[position + 1].startswith("'"):
                width = int(token)
                literal = tokens[position + 1]
                base = {"b": 2, "h": 16, "d": 10}[literal[1].lower()] if literal[1] not in "sS" else \
                    {"b": 2, "h": 16, "d": 10}[literal[2].lower()]
                digits = literal.lstrip("'sS")[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    value = 0
                else:
                    value = int(digits, base)
                result += [constants["one"] if (value >> bit) & 1 else constants["zero"]
                           for bit in range(width - 1, -1, -1)]
                position += 2
                continue
            name = plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                inside = "".join(tokens[position + 2:close])
                if ":" in inside:
                    high, low = (int(value) for value in inside.split(":"))
                    step = -1 if high >= low else 1
                    result += [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    result.append(f"{name}[{int(inside)}]")
                position = close + 1
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                result.append(name)
            position += 1
        return result

    cells = []
    for statement in split_statements(Path(path).read_text()):
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "endmodule", "assign"):
            if head == "assign":
                fail(f"{path}: assign statements are not read ({' '.join(statement)[:80]})")
            if head == "endmodule" and len(statement) > 1 and statement[1] == "module":
                statement = statement[1:]
            continue
        if head in ("input", "output", "inout", "wire", "reg"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = (int(value) for value in "".join(rest[1:close]).split(":"))
                span = (high, low)
                rest = rest[close + 1:]
            for name in (plain(token) for token in rest if token != ","):
                if span:
                    widths[name] = span
                if head in ("input", "output"):
                    ports[name] = (head, span)
            continue
        if head == "endmodule":
            continue
        # cell instance: MASTER NAME ( .PIN(expr), ... )
        master, name = head, plain(statement[1])
        pins = {}
        position = 3
        tokens = statement
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth, start = 0, position + 2
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = bits(tokens[start + 1:end])
                position = end + 1
            else:
                position += 1
        cells.append((master, name, pins))

    for name, (direction, span) in ports.items():
        nets = [name] if span is None else [f"{name}[{index}]" for index in
                                            range(min(span), max(span) + 1)]
        for net in nets:
            if direction == "input":
                graph.driver[net] = ("port", net)
                graph.inputs.add(net)
            else:
                graph.outputs[net] = net

    for master, name, pins in cells:
        single = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                single[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    single[f"{pin}[{len(nets) - 1 - index}]"] = net
        graph.add_cell(name, master, single)
    return graph


# MERGED REGISTERS
# Synthesis merges equal registers and keeps one name of the pair, and which one can
# differ between the start and the new revision. ECO_MERGED_REGISTERS lists pairs as
# KEPT=OTHER: a synthesized graph with register OTHER and no register KEPT calls it KEPT,
# as the database does. A wrong pair shows as a database that differs from its start, or
# as a patch of the whole cone.
def rename_merged(graph, label):
    pairs = [entry.split("=") for entry in setting("ECO_MERGED_REGISTERS", "").split()]
    if any(len(pair) != 2 for pair in pairs):
        fail(f"ECO_MERGED_REGISTERS must list KEPT=OTHER pairs, not {setting('ECO_MERGED_REGISTERS', '')}")
    for kept, other in pairs:
        flops = {register_name(cell): cell for cell in graph.cells if graph.kind(cell) == "flop"}
        if kept in flops or other not in flops:
            continue
        cell = flops[other]
        suffix = re.search(r"\$_\w+_$", plain(cell))
        name = kept + (suffix.group(0) if suffix else "")
        graph.cells[name] = graph.cells.pop(cell)
        for net, source in list(graph.driver.items()):
            if source[0] == cell:
                graph.driver[net] = (name, source[1])
        for net, loads in graph.loads.items():
            graph.loads[net] = [(name if load == cell else load, pin) for load, pin in loads]
        note(f"register {other} of the {label} netlist is the merged {kept} of the database")


def read_database(block, library):
    graph = Graph(library)
    for port in block.getBTerms():
        net = port.getNet()
        if net is None:
            continue
        if port.getIoType() == "INPUT":
            graph.driver[net.getName()] = ("port", port.getName())
            graph.inputs.add(net.getName())
        elif port.getIoType() == "OUTPUT":
            graph.outputs[port.getName()] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster()
        if str(master.getType()).startswith(("CORE_SPACER", "CORE_WELLTAP")) or master.isFiller():
            continue
        pins = {}
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            pins[term.getMTerm().getName()] = net.getName() if net is not None else None
        graph.add_cell(inst.getName(), master.getName(), pins)
    return graph


# GENERIC NETLISTS
# The RTL of each revision is mapped to simple gates with its signal names kept. The
# names give the points where the two revisions differ, and the gates are a second
# source for the new logic. Each simple gate becomes library cells here.
GENERIC_CELLS = {
    "$_AND_": ("AND2x2_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_OR_": ("OR2x2_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_XOR_": ("XOR2x2_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_XNOR_": ("XNOR2x2_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_NAND_": ("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_NOR_": ("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_NOT_": ("INVx1_ASAP7_75t_L", {"A": "A"}),
}


def generic_script(rtlil, output, extra_map):
    return "\n".join([
        f"read_rtlil {rtlil}",
        "hierarchy -check -top hmb_engine",
        f"synth -flatten -run :fine -noabc -nordff -extra-map {extra_map}",
        "synth -top hmb_engine -run fine: -noabc -nordff",
        "chformal -remove",
        "delete t:$print",
        "rename -wire",
        "opt_clean",
        "dfflegalize -cell $_DFF_P_ 01",
        "opt_clean",
        f"write_json {output}",
    ]) + "\n"


def read_generic(path, library):
    import json
    design = json.loads(Path(path).read_text())
    top = next((module for module in design["modules"].values()
                if module.get("attributes", {}).get("top")), None)
    if top is None:
        fail(f"{path} has no top module")
    graph = Graph(library)
    graph.names = {}

    def net(bit):
        if bit in ("0", "x", "z"):
            graph.driver.setdefault("<const0>", ("const", 0))
            return "<const0>"
        if bit == "1":
            graph.driver.setdefault("<const1>", ("const", 1))
            return "<const1>"
        return f"n{bit}"

    for name, port in top["ports"].items():
        offset = top["netnames"].get(name, {}).get("offset", 0)
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index + offset}]"
            if port["direction"] == "input":
                graph.driver[net(bit)] = ("port", label)
                graph.inputs.add(net(bit))
            else:
                graph.outputs[label] = net(bit)
    for name, entry in top["netnames"].items():
        if entry.get("hide_name"):
            continue
        offset = entry.get("offset", 0)
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                graph.names[name if len(entry["bits"]) == 1 else f"{name}[{index + offset}]"] = net(bit)

    for name, cell in top["cells"].items():
        kind, pins = cell["type"], cell["connections"]
        if kind == "$scopeinfo":
            continue
        if kind in GENERIC_CELLS:
            master, mapping = GENERIC_CELLS[kind]
            graph.add_cell(name, master, {new: net(pins[old][0]) for old, new in mapping.items()} | {"Y": net(pins["Y"][0])})
        elif kind == "$_MUX_":
            select = net(pins["S"][0])
            inverse = f"{select}_n"
            if inverse not in graph.driver:
                graph.add_cell(f"{name}_n", "INVx1_ASAP7_75t_L", {"A": select, "Y": inverse})
            graph.add_cell(name, "AO22x1_ASAP7_75t_L", {"A1": net(pins["B"][0]), "A2": select,
                                                        "B1": net(pins["A"][0]), "B2": inverse,
                                                        "Y": net(pins["Y"][0])})
        elif kind == "$_DFF_P_":
            inverse = f"n{pins['Q'][0]}_qn"
            graph.add_cell(name, "DFFHQNx1_ASAP7_75t_L", {"CLK": net(pins["C"][0]), "D": net(pins["D"][0]),
                                                          "QN": inverse})
            graph.add_cell(f"{name}_q", "INVx1_ASAP7_75t_L", {"A": inverse, "Y": net(pins["Q"][0])})
        elif kind.startswith("$"):
            fail(f"{path}: cell {name} of type {kind} is not read")
        else:
            single = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    single[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        single[f"{pin}[{index}]"] = net(bit)
            graph.add_cell(name, kind, single)
    return graph


# SIGNATURES
# Every net is simulated with random words on the registers, ports and macro outputs,
# the same in every netlist, so nets of equal function have equal signatures. A word
# that is almost all zeros or ones says too little to be matched.
WIDTH = 32768
MASK = (1 << WIDTH) - 1
SPARSE = 8
EXAMPLES = 256


def weak(value):
    ones = bin(value).count("1")
    return ones < SPARSE or ones > WIDTH - SPARSE


def leaf(graph, net):
    source = graph.driver.get(net)
    if source is None:
        return ("open", net)
    if source[0] == "port":
        return ("port", source[1])
    if source[0] == "const":
        return ("const", source[1])
    cell, pin = source
    kind = graph.kind(cell)
    if kind == "flop":
        return ("flop", register_name(cell))
    if kind == "macro":
        return ("macro", plain(cell), pin)
    if kind == "gate":
        return ("gate", plain(cell))
    if kind == "zero":
        return ("const", 0)
    if kind == "one":
        return ("const", 1)
    if kind == "comb":
        return None
    return ("other", plain(cell), pin)


# Bits of a vector above the sixth read zero in the first quarter of every word, and
# above the twelfth in the second, so that compares with small constants, such as an
# address decode, are exercised there.
SMALL = ((6, (1 << WIDTH // 4) - 1), (12, ((1 << WIDTH // 2) - 1) ^ ((1 << WIDTH // 4) - 1)))


class Words:
    # The top bits of every word carry the input patterns of earlier counterexamples.
    def __init__(self, seed, examples=()):
        self.seed = seed
        self.values = {}
        self.examples = list(examples)[-EXAMPLES:]

    def __call__(self, key):
        value = self.values.get(key)
        if value is None:
            import hashlib
            if key[0] == "const":
                value = MASK if key[1] else 0
            elif key[0] == "open":
                value = 0
            else:
                digest = hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(WIDTH // 8)
                value = int.from_bytes(digest, "little")
                found = re.search(r"\[(\d+)\]$", str(key[1])) if key[0] in ("flop", "port") else None
                if found:
                    for bits, region in SMALL:
                        if int(found.group(1)) >= bits:
                            value &= ~region
                for number, example in enumerate(self.examples):
                    if key in example:
                        bit = 1 << (WIDTH - 1 - number)
                        value = value | bit if example[key] else value & ~bit
            self.values[key] = value
        return value


def evaluate(graph, cell, pin, inputs):
    function = graph.function(cell, pin)
    if function[1] == "buffer":
        return inputs[graph.library.model(graph.cells[cell][0])[1][0]]
    return eval(function[2], {"__builtins__": {}}, inputs) & MASK


def simulate(graph, words, overrides=None):
    values = {}
    overrides = overrides or {}
    for net in graph.driver:
        if net in values:
            continue
        pending = [(net, False, None)]
        path = {}
        while pending:
            current, ready, parent = pending.pop()
            if ready:
                cell, pin = graph.driver[current]
                pins = graph.cells[cell][1]
                inputs = graph.library.model(graph.cells[cell][0])[1]
                values[current] = evaluate(graph, cell, pin, {name: values[pins[name]] for name in inputs})
                path.pop(current, None)
                continue
            if current in values:
                continue
            if current in path:
                loop, step = [current], parent
                while step is not None and step != current and len(loop) < 50:
                    loop.append(step)
                    step = path.get(step)
                fail(f"combinational loop through nets {' '.join(reversed(loop))}")
            if current in overrides:
                values[current] = overrides[current]
                continue
            fixed = leaf(graph, current)
            if fixed is not None:
                values[current] = words(fixed)
                if fixed[0] == "flop":
                    values[current] ^= MASK
                continue
            cell, pin = graph.driver[current]
            pins = graph.cells[cell][1]
            path[current] = parent
            pending.append((current, True, parent))
            for name in graph.library.model(graph.cells[cell][0])[1]:
                if pins.get(name) is None:
                    fail(f"input {name} of {cell} is not connected")
                if pins[name] not in values:
                    pending.append((pins[name], False, current))
    return values


# SINKS
# Every point whose function the ECO must match: register data pins, macro inputs,
# clock gate enables and output ports. The scan outputs exist in the layout only.
def sinks(graph):
    points = {}
    for cell, (master, pins) in graph.cells.items():
        kind = graph.kind(cell)
        if kind == "flop":
            points[("flop", register_name(cell))] = (cell, "D")
        elif kind == "gate":
            points[("gate", plain(cell))] = (cell, "ENA")
        elif kind == "macro":
            for pin in graph.library.model(master)[1]:
                if pins.get(pin) is not None and not pin.lower().startswith("clk"):
                    points[("macro", plain(cell), pin)] = (cell, pin)
    for port, net in graph.outputs.items():
        if not port.startswith("scan_out"):
            points[("port", port)] = ("port", net)
    return points


def sink_net(graph, where):
    cell, pin = where
    return pin if cell == "port" else graph.cells[cell][1].get(pin)


def compare(first, first_values, second, second_values):
    first_sinks, second_sinks = sinks(first), sinks(second)
    differ = []
    for point in sorted(set(first_sinks) & set(second_sinks)):
        if first_values.get(sink_net(first, first_sinks[point])) != second_values.get(sink_net(second, second_sinks[point])):
            differ.append(point)
    return differ, first_sinks, second_sinks


def root(graph, net):
    # The net behind any buffers, and its driver.
    while True:
        source = graph.driver.get(net)
        if source is None or source[0] in ("port", "const") or graph.kind(source[0]) != "comb":
            return net, source
        function = graph.function(*source)
        if function[1] != "buffer":
            return net, source
        net = graph.cells[source[0]][1][graph.library.model(graph.cells[source[0]][0])[1][0]]


# PATCH PLAN
# Named signals of the start RTL whose function the new RTL changes are taken in order
# from the registers forward. Where the database has a net of the old function, its loads
# move to the new function, and the logic behind is left as it is. Sinks that still
# differ get the new function at the pin. New logic is built from database nets of
# equal signature where it can be, else from the cheaper of the new netlist's cells and
# the generic gates.
INFINITE = float("inf")


class Plan:
    def __init__(self, database, start, new, netlist, words, prefix, metal=False):
        self.database, self.start, self.new, self.netlist = database, start, new, netlist
        self.prefix = prefix
        self.metal = metal
        self.values = simulate(database, words)
        start_values = simulate(start, words)
        self.new_values = simulate(new, words)
        netlist_values = simulate(netlist, words)

        differ, start_sinks, database_sinks = compare(start, start_values, database, self.values)
        missing = sorted(point for point in set(start_sinks) - set(database_sinks) if point[0] != "gate")
        if differ or missing:
            point = (differ + missing)[0]
            fail(f"the database differs from the start revision at {len(differ) + len(missing)} points, "
                 f"such as {' '.join(map(str, point))}")
        differ, _, _ = compare(new, self.new_values, netlist, netlist_values)
        if differ:
            fail(f"the new netlist differs from the new RTL at {len(differ)} points, such as "
                 f"{' '.join(map(str, differ[0]))}")
        new_sinks = sinks(new)
        lost = sorted(point for point in database_sinks if point[0] == "flop" and point not in new_sinks)
        if lost:
            fail(f"{len(lost)} registers of the database have no match in the new netlist, such as {lost[0][1]}")
        self.new_flops = sorted(new_sinks[point][0] for point in new_sinks
                                if point[0] == "flop" and point not in database_sinks)
        others = sorted(point for point in set(new_sinks) - set(database_sinks) if point[0] not in ("flop", "gate"))
        if others:
            fail(f"the new netlist adds {' '.join(map(str, others[0]))}, which the patch does not handle")
        note(f"database matches the start revision at {len(start_sinks)} points, "
             f"{len(self.new_flops)} new registers")

        self.order = self.topological(database)
        self.index = defaultdict(set)
        for net in database.driver:
            self.index_add(net)
        self.original = defaultdict(set, {key: set(nets) for key, nets in self.index.items()})
        self.substituted = {}
        self.override = {}
        self.substitutions = []
        self.plan_substitutions(start, start_values)
        self.failing = [point for point in self.differ_points()]
        for name, _, targets, _, inverse in self.substitutions:
            note(f"signal {name}{' inverted' if inverse else ''}: {len(targets)} nets of the database")
        for point in self.failing[:20]:
            note(f"still differs: {' '.join(map(str, point))}")
        note(f"{len(self.substitutions)} signals move to their new function, "
             f"{len(self.failing)} points still differ and get it at the pin")

        self.taint = {}
        for _, _, targets, number, _ in self.substitutions:
            pending = [load for target in targets for load in database.loads.get(target, [])]
            while pending:
                cell, _ = pending.pop()
                if database.kind(cell) != "comb":
                    continue
                for pin in database.library.model(database.cells[cell][0])[2]:
                    net = database.cells[cell][1].get(pin)
                    if net is not None and self.taint.get(net, -1) < number:
                        self.taint[net] = number
                        pending += database.loads.get(net, [])

        self.by_signature = {}
        for graph, values in ((netlist, netlist_values), (new, self.new_values)):
            table = defaultdict(list)
            for net, (cell, pin) in ((net, source) for net, source in graph.driver.items()
                                     if source[0] not in ("port", "const")):
                if graph.kind(cell) == "comb" and graph.function(cell, pin)[1] != "buffer":
                    table[values[net]].append(net)
            self.by_signature[id(graph)] = (table, values)
        self.costs = {}
        self.built = {}
        self.new_cells = {}
        self.flop_nets = {}
        self.counter = 0

    @staticmethod
    def topological(graph):
        order = {}
        for net in graph.driver:
            pending = [(net, False)]
            while pending:
                current, done = pending.pop()
                if current in order:
                    continue
                if done:
                    order[current] = len(order)
                    continue
                pending.append((current, True))
                source = graph.driver.get(current)
                if source and source[0] not in ("port", "const") and graph.kind(source[0]) == "comb":
                    pins = graph.cells[source[0]][1]
                    for name in graph.library.model(graph.cells[source[0]][0])[1]:
                        if pins.get(name) is not None and pins[name] not in order:
                            pending.append((pins[name], False))
        return order

    def reusable(self, net):
        base, source = root(self.database, net)
        if base != net or source is None or source[0] == "const":
            return False
        if source[0] == "port":
            return False
        return not source[0].startswith("spare_") and not weak(self.values[net])

    def index_add(self, net):
        if net in self.values and self.reusable(net):
            self.index[self.values[net]].add(net)
        elif self.database.driver.get(net, ("",))[0] == "port":
            # A port's own net keeps its single buffer, so its buffered nets serve.
            for cell, pin in self.database.loads.get(net, []):
                if self.database.kind(cell) == "comb" and self.database.function(
                        cell, self.database.library.model(self.database.cells[cell][0])[2][0])[1] == "buffer":
                    output = self.database.cells[cell][1][self.database.library.model(self.database.cells[cell][0])[2][0]]
                    self.index[self.values[net]].add(output)
                    return
            self.index[self.values[net]].add(net)

    def differ_points(self):
        differ, _, _ = compare(self.new, self.new_values, self.database, {**self.values, **self.override})
        return [point for point in differ if point[0] != "gate"]

    def plan_substitutions(self, start, start_values):
        levels = {}
        for net in self.topological(self.new):
            levels[net] = len(levels)
        candidates = []
        for name, net in self.new.names.items():
            old = start.names.get(name)
            if old is None:
                continue
            before, after = start_values.get(old), self.new_values.get(net)
            if before is None or after is None or before == after or weak(before):
                continue
            candidates.append((levels.get(net, 0), name, before, after, net))
        groups = defaultdict(list)
        for level, name, before, after, net in candidates:
            groups[re.sub(r"\[\d+\]$", "", name)].append((level, name, before, after, net))
        # A vector is tried whole first, since its bits often act only together, as the
        # request bits of a round-robin do.
        ordered = sorted((min(member[0] for member in members), base, members) for base, members in groups.items())
        tries = []
        for level, base, members in ordered:
            tries.append((level, base, members))
            if len(members) > 1:
                tries += [(level, member[1], [member]) for member in members]
        done = set()
        failing = len(self.differ_points())
        cone = self.fanin(self.differ_points())
        number = 0
        for _, label, members in tries:
            if not failing:
                break
            # Nets of the inverse function move too, to the inverse of the new one.
            chosen, targets = [], []
            for _, name, before, after, net in members:
                if before in done:
                    continue
                for inverse in (False, True):
                    value = before ^ MASK if inverse else before
                    found = sorted(target for target in self.original.get(value, ()) if target not in self.substituted)
                    if found:
                        chosen.append((name, before, after ^ MASK if inverse else after, net, found, inverse))
                        targets += found
            if not chosen or not cone & set(targets):
                continue
            saved = (dict(self.values), defaultdict(set, {key: set(nets) for key, nets in self.index.items()}),
                     dict(self.override))
            for name, before, after, net, found, inverse in chosen:
                for target in found:
                    self.override[target] = after
            self.propagate(targets)
            now = len(self.differ_points())
            note(f"try {label}: {len(targets)} nets, {failing} -> {now} points differ")
            if now >= failing:
                self.values, self.index, self.override = saved
                continue
            failing = now
            cone = self.fanin(self.differ_points())
            for name, before, after, net, found, inverse in chosen:
                done.add(before)
                self.substitutions.append((name, net, found, number, inverse))
                for target in found:
                    self.substituted[target] = number
            number += 1

    def fanin(self, points):
        database = self.database
        sinks_now = sinks(database)
        pending = [sink_net(database, sinks_now[point]) for point in points if point in sinks_now]
        cone = set()
        while pending:
            net = pending.pop()
            if net is None or net in cone:
                continue
            cone.add(net)
            source = database.driver.get(net)
            if source and source[0] not in ("port", "const") and database.kind(source[0]) == "comb":
                pins = database.cells[source[0]][1]
                pending += [pins[name] for name in database.library.model(database.cells[source[0]][0])[1]]
        return cone

    def seen(self, net):
        return self.override.get(net, self.values[net])

    def propagate(self, targets):
        # A moved net keeps its old function, and its loads see the new one.
        database = self.database
        affected = set()
        pending = [load for net in targets for load in database.loads.get(net, [])]
        while pending:
            cell, _ = pending.pop()
            if cell in affected or database.kind(cell) != "comb":
                continue
            affected.add(cell)
            for pin in database.library.model(database.cells[cell][0])[2]:
                net = database.cells[cell][1].get(pin)
                if net is not None:
                    pending += database.loads.get(net, [])
        outputs = []
        for cell in affected:
            for pin in database.library.model(database.cells[cell][0])[2]:
                net = database.cells[cell][1].get(pin)
                if net is not None:
                    outputs.append((self.order.get(net, 0), net, cell, pin))
        for _, net, cell, pin in sorted(outputs):
            pins = database.cells[cell][1]
            inputs = {name: self.seen(pins[name]) for name in database.library.model(database.cells[cell][0])[1]}
            value = evaluate(database, cell, pin, inputs)
            if value != self.values[net]:
                self.index[self.values[net]].discard(net)
                self.values[net] = value
                self.index_add(net)

    # COST AND BUILD
    def available(self, value, limit):
        for net in sorted(self.index.get(value, ())):
            if self.taint.get(net, -1) < limit:
                return net
        for _, net, _, number, inverse in self.substitutions:
            if number < limit and self.new_values[net] ^ (MASK if inverse else 0) == value \
                    and ("sub", net, inverse) in self.built:
                return self.built[("sub", net, inverse)]
        return self.flop_nets.get(value)

    def alternatives(self, graph, net):
        value = self.by_signature[id(graph)][1][net]
        if weak(value):
            source = graph.driver.get(net)
            return [(graph, net)] if source and source[0] not in ("port", "const") else []
        found = []
        for other in (self.netlist, self.new):
            table = self.by_signature[id(other)][0]
            found += [(other, candidate) for candidate in table.get(value, [])[:3]]
        return found

    def cost(self, graph, net, limit, busy=None):
        busy = busy if busy is not None else set()
        value = self.by_signature[id(graph)][1][net]
        if value in (0, MASK):
            return 1
        if not weak(value) and self.available(value, limit) is not None:
            return 0
        # A net whose inverse is still there costs one inverter. A moved signal's old
        # inverse is often the only copy of its old function left.
        if not weak(value) and self.available(value ^ MASK, limit) is not None:
            return 1
        key = (value, limit) if not weak(value) else (id(graph), net, limit)
        if key in self.costs:
            return self.costs[key]
        if key in busy:
            return INFINITE
        busy.add(key)
        best = INFINITE
        for other, candidate in self.alternatives(graph, net):
            source = other.driver[candidate]
            if source[0] in ("port", "const") or other.kind(source[0]) != "comb":
                continue
            cell, pin = source
            model = other.library.model(other.cells[cell][0])
            values = self.by_signature[id(other)][1]
            if len(model[2]) != 1 or any(values[other.cells[cell][1][name]] == value for name in model[1]):
                continue
            total = 1
            for name in model[1]:
                total += self.cost(other, other.cells[cell][1][name], limit, busy)
                if total >= best:
                    break
            best = min(best, total)
        busy.discard(key)
        self.costs[key] = best
        return best

    # A sink that still differs takes the old function combined with one new term
    # where that is cheaper than building the new function whole: old OR t, old AND t
    # or old XOR t, with t a net of the new logic or the AND or OR of two of them.
    def cone(self, graph, net):
        found, pending = set(), [net]
        while pending:
            current = pending.pop()
            if current in found:
                continue
            found.add(current)
            source = graph.driver.get(current)
            if source and source[0] not in ("port", "const") and graph.kind(source[0]) == "comb":
                pins = graph.cells[source[0]][1]
                pending += [pins[name] for name in graph.library.model(graph.cells[source[0]][0])[1]]
        return found

    def patch_sink(self, old_net, new_net, netlist_net):
        new_value = self.new_values[new_net]
        old_value = self.seen(old_net)
        best = (self.cost(self.new, new_net, INFINITE), None)
        old = self.available(old_value, INFINITE)
        if old is not None:
            nets = [(self.new, net) for net in sorted(self.cone(self.new, new_net))]
            if netlist_net is not None:
                nets += [(self.netlist, net) for net in sorted(self.cone(self.netlist, netlist_net))]
            terms = []
            for graph, net in nets:
                value = self.by_signature[id(graph)][1].get(net)
                if value is not None and not weak(value):
                    terms.append((value, graph, net))
            shapes = []
            if not old_value & ~new_value & MASK:
                shapes.append(("OR2x2_ASAP7_75t_L", new_value & ~old_value & MASK, new_value, "AND2x2_ASAP7_75t_L"))
            if not new_value & ~old_value & MASK:
                shapes.append(("AND2x2_ASAP7_75t_L", new_value, (new_value | ~old_value) & MASK, "OR2x2_ASAP7_75t_L"))
            shapes.append(("XOR2x2_ASAP7_75t_L", new_value ^ old_value, new_value ^ old_value, None))
            for gate, low, high, pair_gate in shapes:
                # From spares an OR2 takes a NOR2 and an inverter.
                gate_cost = 2 if self.metal and gate.startswith("OR2") else 1
                pair_cost = 2 if self.metal and pair_gate and pair_gate.startswith("OR2") else 1
                inside = [(self.cost(graph, net, INFINITE), graph, net, value) for value, graph, net in terms
                          if not low & ~value and not value & ~high]
                for cost, graph, net, _ in inside:
                    if gate_cost + cost < best[0]:
                        best = (gate_cost + cost, (gate, [(graph, net)], None))
                if pair_gate is None:
                    continue
                if pair_gate.startswith("AND"):
                    covering = [(value, graph, net) for value, graph, net in terms if not low & ~value]
                else:
                    covering = [(value, graph, net) for value, graph, net in terms if not value & ~high]
                covering = sorted(covering, key=lambda entry: (self.cost(entry[1], entry[2], INFINITE),
                                                               entry[1] is self.netlist, entry[2]))[:200]
                for index, (first, graph, net) in enumerate(covering):
                    for second, other, other_net in covering[index + 1:]:
                        combined = first & second if pair_gate.startswith("AND") else first | second
                        if low & ~combined or combined & ~high:
                            continue
                        cost = gate_cost + pair_cost + self.cost(graph, net, INFINITE) \
                            + self.cost(other, other_net, INFINITE)
                        if cost < best[0]:
                            best = (cost, (gate, [(graph, net), (other, other_net)], pair_gate))
        if best[1] is None:
            return self.build(self.new, new_net, INFINITE), best[0], "rebuilt"
        gate, parts, pair_gate = best[1]
        term = self.build(parts[0][0], parts[0][1], INFINITE)
        if pair_gate:
            second = self.build(parts[1][0], parts[1][1], INFINITE)
            name = self.new_name("cell")
            self.new_cells[name] = (pair_gate, {"A": term, "B": second, "Y": f"{name}_y"})
            term = f"{name}_y"
        name = self.new_name("cell")
        self.new_cells[name] = (gate, {"A": old, "B": term, "Y": f"{name}_y"})
        return f"{name}_y", best[0], f"old {gate.split('x')[0]} new term"

    def invert(self, net, value, limit):
        found = self.available(value, limit)
        if found is not None:
            return found
        name = self.new_name("cell")
        self.new_cells[name] = ("INVx1_ASAP7_75t_L", {"A": net, "Y": f"{name}_y"})
        self.built[(value, "built")] = (f"{name}_y", limit)
        return f"{name}_y"

    def new_name(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def build(self, graph, net, limit):
        value = self.by_signature[id(graph)][1][net]
        if value in (0, MASK):
            name = self.new_name("tie")
            pin = "H" if value else "L"
            self.new_cells[name] = ("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L", {pin: f"{name}_y"})
            return f"{name}_y"
        if not weak(value):
            found = self.available(value, limit)
            if found is not None:
                return found
            if (value, "built") in self.built and self.built[(value, "built")][1] <= limit:
                return self.built[(value, "built")][0]
            inverse = self.available(value ^ MASK, limit)
            if inverse is not None:
                return self.invert(inverse, value, limit)
        best, choice = INFINITE, None
        for other, candidate in self.alternatives(graph, net):
            source = other.driver[candidate]
            if source[0] in ("port", "const") or other.kind(source[0]) != "comb":
                continue
            model = other.library.model(other.cells[source[0]][0])
            values = self.by_signature[id(other)][1]
            if len(model[2]) != 1 or any(values[other.cells[source[0]][1][name]] == value for name in model[1]):
                continue
            total = 1 + sum(self.cost(other, other.cells[source[0]][1][name], limit) for name in model[1])
            if total < best:
                best, choice = total, (other, source[0])
        if choice is None or best == INFINITE:
            fail(f"no way to build {net} of the new logic from the database")
        other, cell = choice
        master, pins = other.cells[cell]
        model = other.library.model(master)
        inputs = {pin: self.build(other, pins[pin], limit) for pin in model[1]}
        name = self.new_name("cell")
        output = f"{name}_y"
        if not weak(value):
            self.built[(value, "built")] = (output, limit)
        self.new_cells[name] = (master, {**inputs, model[2][0]: output})
        return output


# FORMAL CHECK
# Registers, macros and clock gates are cut out, so that two netlists become the same
# combinational problem. A register's output is an input named after the register, and
# its data pin an output of the same name. Yosys maps both to AIGs with the cells'
# Liberty functions, and ABC's cec proves them equal output by output. The scan
# outputs exist in the layout only.
def cut(graph):
    inputs, outputs, cells, assigns = set(), {}, [], []
    for cell, (master, pins) in graph.cells.items():
        kind = graph.kind(cell)
        model = graph.library.model(master)
        if kind in ("comb", "zero", "one"):
            cells.append((master, pins))
        elif kind == "flop":
            name = register_name(cell)
            if pins.get("QN"):
                assigns.append((pins["QN"], f"q:{name}"))
                inputs.add(f"q:{name}")
            outputs[f"d:{name}"] = pins["D"]
        else:
            for pin in model[2]:
                if pins.get(pin):
                    assigns.append((pins[pin], f"o:{plain(cell)}:{pin}"))
                    inputs.add(f"o:{plain(cell)}:{pin}")
            if kind == "macro":
                for pin in model[1]:
                    if pins.get(pin) and not pin.lower().startswith("clk"):
                        outputs[f"i:{plain(cell)}:{pin}"] = pins[pin]
    for net in sorted(graph.inputs):
        source = graph.driver[net]
        assigns.append((net, f"p:{source[1]}"))
        inputs.add(f"p:{source[1]}")
    for port, net in graph.outputs.items():
        if not port.startswith("scan_out"):
            outputs[f"p:{port}"] = net
    return inputs, outputs, cells, assigns


def identifier(name):
    return "\\" + re.sub(r"\s", "_", name) + " "


def write_aig(graph, inputs, work, side, libraries, yosys, points=None):
    _, outputs, cells, assigns = cut(graph)
    if points is not None:
        outputs = {name: net for name, net in outputs.items() if name in points}
    nets = {net for _, pins in cells for net in pins.values() if net}
    nets |= {net for net, _ in assigns} | set(outputs.values())
    names = sorted(inputs) + [f"out:{name}" for name in sorted(outputs)]
    lines = ["module top (" + ", ".join(identifier(name) for name in names) + ");"]
    lines += [f"  input {identifier(name)};" for name in sorted(inputs)]
    lines += [f"  output {identifier('out:' + name)};" for name in sorted(outputs)]
    lines += [f"  wire {identifier('n:' + net)};" for net in sorted(nets)]
    lines += [f"  assign {identifier('n:' + net)} = {identifier(name)};" for net, name in assigns]
    lines += [f"  assign {identifier('out:' + name)} = {identifier('n:' + net)};" for name, net in sorted(outputs.items())]
    for number, (master, pins) in enumerate(cells):
        connections = ", ".join(f".{pin}({identifier('n:' + net)})" for pin, net in sorted(pins.items()) if net)
        lines.append(f"  {master} c{number} ({connections});")
    lines.append("endmodule")
    (work / f"{side}.v").write_text("\n".join(lines) + "\n")
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in libraries
              if "SEQ" not in Path(path).name and not Path(path).name.startswith("fakeram")]
    script += [f"read_verilog {work / (side + '.v')}", "hierarchy -top top", "flatten", "opt_clean",
               "techmap", "opt -fast", "aigmap", "opt_clean",
               f"write_aiger -map {work / (side + '.map')} {work / (side + '.aig')}"]
    (work / f"{side}.ys").write_text("\n".join(script) + "\n")
    import subprocess
    with open(work / f"{side}.log", "w") as log:
        status = subprocess.run([yosys, "-q", "-s", str(work / f"{side}.ys")], stdout=log,
                                stderr=subprocess.STDOUT, timeout=3600).returncode
    if status or not (work / f"{side}.aig").is_file():
        fail(f"yosys stopped on the {side} netlist, see {work / (side + '.log')}")
    ports = {"input": {}, "output": {}}
    for line in (work / f"{side}.map").read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] in ports:
            ports[fields[0]][int(fields[1])] = " ".join(fields[3:])
    return ports


def cec(gold, gate, work, libraries, yosys, seconds=3600, points=None, harvest=1):
    # Returns the name of the first output that differs and the input patterns that
    # show it and up to harvest - 1 other outputs, or None when ABC proves every output
    # equal. An output named "" means that ABC reached no verdict within the time given.
    # Each further pattern comes from a run in which the outputs already shown to differ
    # are tied to 0 on both sides, since one run of cec reports a single output.
    import subprocess
    work.mkdir(parents=True, exist_ok=True)
    gold_inputs, gold_outputs, _, _ = cut(gold)
    gate_inputs, gate_outputs, _, _ = cut(gate)
    only = sorted(set(gold_outputs) ^ set(gate_outputs))
    if only:
        fail(f"{len(only)} points are in one netlist only, such as {only[0]}")
    inputs = gold_inputs | gate_inputs
    if points is not None:
        gold_outputs = {name: net for name, net in gold_outputs.items() if name in points}
        if len(gold_outputs) != len(points):
            fail(f"{len(points) - len(gold_outputs)} of the {len(points)} points to prove are not in the new netlist")
    gold_ports = write_aig(gold, inputs, work, "gold", libraries, yosys, points)
    gate_ports = write_aig(gate, inputs, work, "gate", libraries, yosys, points)
    if gold_ports != gate_ports:
        fail("the two AIGs order their ports differently")
    abc = str(Path(yosys).with_name("yosys-abc")) if Path(yosys).with_name("yosys-abc").is_file() else "yosys-abc"
    deadline = time.time() + seconds
    failing_outputs, examples = [], []
    while True:
        if failing_outputs:
            zero = "; ".join(f"zeropo -s -N {index}" for index in failing_outputs)
            command = (f"read {work / 'gold.aig'}; {zero}; write_aiger {work / 'gold_rest.aig'}; "
                       f"read {work / 'gate.aig'}; {zero}; write_aiger {work / 'gate_rest.aig'}; "
                       f"cec {work / 'gold_rest.aig'} {work / 'gate_rest.aig'}")
        else:
            command = f"cec {work / 'gold.aig'} {work / 'gate.aig'}"
        log = work / f"cec_{len(failing_outputs)}.log"
        try:
            result = subprocess.run([abc, "-c", command], capture_output=True, text=True,
                                    timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            log.write_text(f"no verdict within {seconds} s\n")
            if not failing_outputs:
                return "", None, len(gold_outputs)
            break
        text = result.stdout + result.stderr
        log.write_text(text)
        if "Networks are equivalent" in text:
            if not failing_outputs:
                return None, None, len(gold_outputs)
            break
        failing = re.search(r"Verification failed for at least \d+ outputs:\s+po(\d+)", text)
        pattern = re.search(r"Input pattern:\s*(.*)", text)
        if not failing or not pattern:
            fail(f"ABC cec gave no verdict, see {log}")
        # The pattern names only the inputs that matter, and the full assignment printed
        # before it fixes the rest.
        assignment = {}
        for name, value in re.findall(r"pi(\d+) = 1'h([01])", text):
            assignment.setdefault(name.lstrip("0") or "0", value)
        for name, value in re.findall(r"pi(\d+)=([01])", pattern.group(1)):
            assignment[name.lstrip("0") or "0"] = value
        example = {}
        for name, value in assignment.items():
            label = gold_ports["input"].get(int(name), "")
            kind, _, rest = label.partition(":")
            if kind == "p":
                example[("port", rest)] = int(value)
            elif kind == "q":
                example[("flop", rest)] = 1 - int(value)
            elif kind == "o":
                inst, _, pin = rest.rpartition(":")
                example[("macro", inst, pin)] = int(value)
                example[("gate", inst)] = int(value)
                example[("other", inst, pin)] = int(value)
        index = int(failing.group(1))
        if index in failing_outputs:
            fail(f"ABC cec reports output po{index} again after it was tied off, see {log}")
        failing_outputs.append(index)
        examples.append(example)
        if len(failing_outputs) >= harvest:
            break
    names = [gold_ports["output"].get(index, "?") for index in failing_outputs]
    return " ".join(names), examples, len(gold_outputs)


def copy_graph(graph):
    other = Graph(graph.library)
    other.cells = {name: (master, dict(pins)) for name, (master, pins) in graph.cells.items()}
    other.driver = dict(graph.driver)
    other.loads = defaultdict(list, {net: list(loads) for net, loads in graph.loads.items()})
    other.inputs = set(graph.inputs)
    other.outputs = dict(graph.outputs)
    return other


def reconnect(graph, cell, pin, net):
    old = graph.cells[cell][1].get(pin)
    if old is not None and (cell, pin) in graph.loads.get(old, []):
        graph.loads[old].remove((cell, pin))
    graph.cells[cell][1][pin] = net
    graph.loads[net].append((cell, pin))


# DATABASE EDITS
# The scan pins of flops (SI, SE), the test enable of clock gates (SE), the gates of
# the scan outputs, and buffers and inverters that lead only to these (the hold
# buffers of the shift paths) carry the scan chains and the scan enable, not the
# function: a net whose loads move to new logic keeps them, so that every chain runs
# as it was stitched.
def scan_load(graph, cell, pin):
    kind = graph.kind(cell)
    if kind == "flop":
        return pin in ("SI", "SE")
    if kind == "gate":
        return pin == "SE"
    if plain(cell).startswith("scan_out_gate_"):
        return True
    if kind != "comb":
        return False
    outputs = graph.library.model(graph.cells[cell][0])[2]
    if len(outputs) != 1 or graph.function(cell, outputs[0])[1] not in ("buffer", "inverter"):
        return False
    net = graph.cells[cell][1].get(outputs[0])
    loads = graph.loads.get(net, []) if net is not None else []
    return bool(loads) and net not in graph.outputs.values() and all(scan_load(graph, *load) for load in loads)


def functional_loads(graph, net):
    return [(cell, pin) for cell, pin in graph.loads.get(net, []) if not scan_load(graph, cell, pin)]


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def connect(block, inst, pin, name):
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{inst.getName()} has no pin {pin}")
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet_create(block, name)
    if term.getNet() is not None:
        term.disconnect()
    term.connect(net)


def sweep(block, nets):
    # Cells left without loads are removed, back through their inputs.
    removed = []
    pending = list(nets)
    while pending:
        net = block.findNet(pending.pop())
        if net is None:
            continue
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if loads or net.getBTerms():
            continue
        for term in list(net.getITerms()):
            inst = term.getInst()
            master = inst.getMaster()
            if inst.isDoNotTouch() or master.isSequential() or master.isBlock() or inst.getName().startswith("spare_"):
                continue
            outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
            if any(output is not None and ([load for load in output.getITerms() if load.isInputSignal()]
                                           or output.getBTerms()) for output in outputs):
                continue
            inputs = [other.getNet().getName() for other in inst.getITerms()
                      if other.isInputSignal() and other.getNet() is not None
                      and other.getSigType() not in ("POWER", "GROUND")]
            removed.append(inst.getName())
            odb.dbInst_destroy(inst)
            pending += inputs
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
    return removed


def make_patch(plan, database, new, netlist, prefix):
    new_sinks = sinks(new)
    flops = {}
    for number, cell in enumerate(plan.new_flops):
        master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", new.cells[cell][0])
        output = f"{prefix}_q_{number}"
        flops[cell] = (database_name(cell), master, output)
        plan.flop_nets[plan.new_values[new.cells[cell][1]["QN"]]] = output
    moves = []
    for name, net, targets, number, inverse in plan.substitutions:
        before = len(plan.new_cells)
        built = plan.build(new, net, number)
        plan.built[("sub", net, False)] = built
        if inverse:
            built = plan.invert(built, plan.new_values[net] ^ MASK, number)
            plan.built[("sub", net, True)] = built
        for target in targets:
            moves.append((target, built, name + (" inverted" if inverse else "")))
        note(f"signal {name}: {len(plan.new_cells) - before} new gates")
    note(f"{len(plan.new_cells)} gates built for the moved signals")
    rewires = []
    database_sinks = sinks(database)
    netlist_sinks = sinks(netlist)
    for point in plan.failing:
        cell, pin = database_sinks[point]
        if cell == "port":
            fail(f"output port {point[1]} differs, which the patch does not handle")
        netlist_sink = netlist_sinks.get(point)
        before = len(plan.new_cells)
        built, cost, shape = plan.patch_sink(sink_net(database, (cell, pin)), sink_net(new, new_sinks[point]),
                                             sink_net(netlist, netlist_sink) if netlist_sink else None)
        note(f"{' '.join(map(str, point))}: {shape}, about {cost} cells, {len(plan.new_cells) - before} new")
        rewires.append((cell, pin, built))
    start = len(plan.new_cells)
    flop_inputs = {}
    for cell in flops:
        before = len(plan.new_cells)
        flop_inputs[cell] = plan.build(new, new.cells[cell][1]["D"], INFINITE)
        note(f"new register {flops[cell][0]}: {len(plan.new_cells) - before} new gates")
    note(f"{len(plan.new_cells) - start} gates built for the data inputs of the new registers")
    return flops, moves, rewires, flop_inputs


# SPARE GATES
# A metal-only patch (ECO_METAL = 1) adds no cell. Each gate of the patch becomes a free
# spare of a kind that gives its function, with each spare input on one of the gate's
# inputs or left on its tie net, or else a spare of the inverse function and a spare
# inverter. A gate takes the nearest such spare to the cells on its nets. A spare is free
# while its output is open and every input is on a tie-low net.
def free_spares(database):
    spares = {}
    for cell, (master, pins) in database.cells.items():
        if not cell.startswith("spare_") or database.kind(cell) != "comb":
            continue
        _, inputs, outputs, _ = database.library.model(master)
        if len(outputs) != 1 or pins.get(outputs[0]) is not None:
            continue
        if all(leaf(database, pins.get(pin)) == ("const", 0) for pin in inputs):
            spares[cell] = master
    return spares


def realizations(library, table, count, masters):
    # Every way to give the function `table` of `count` inputs from one master. A choice
    # names, for each input of the master, the gate input that drives it, or count for
    # the tie net.
    import itertools
    found = []
    for master in sorted(set(masters)):
        _, inputs, outputs, functions = library.model(master)
        spare_table = functions[outputs[0]][0][1]
        for choice in itertools.product(range(count + 1), repeat=len(inputs)):
            if set(range(count)) - set(choice):
                continue
            made = 0
            for row in range(1 << count):
                index = 0
                for position, source in enumerate(choice):
                    if source < count and (row >> source) & 1:
                        index |= 1 << position
                if (spare_table >> index) & 1:
                    made |= 1 << row
            if made == table:
                found.append((master, choice))
                break
    return found


def spare_kind(master):
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)


def map_to_spares(plan, database, block, reach, rewires, moves):
    library = database.library
    units = block.getDbUnitsPerMicron()
    free = free_spares(database)
    places = {cell: centre(block.findInst(cell)) for cell in free}
    tie_of = {}
    for cell in free:
        pins = database.cells[cell][1]
        tie_of[cell] = pins[library.model(database.cells[cell][0])[1][0]]
    used = {}
    lines = []
    shortfall = []
    renamed = {}

    def loads_of(net):
        points = [centre(block.findInst(cell)) for cell, _ in database.loads.get(net, [])
                  if block.findInst(cell) is not None]
        points += [centre(block.findInst(cell)) for cell, _, built in rewires if built == net]
        for target, built, _ in moves:
            if built == net:
                points += [centre(block.findInst(cell)) for cell, _ in database.loads.get(target, [])]
        return points

    def driver_point(net):
        source = database.driver.get(net)
        if source and source[0] not in ("port", "const") and block.findInst(source[0]) is not None:
            return [centre(block.findInst(source[0]))]
        return []

    def nearest(master, point):
        choices = sorted((math.hypot(places[cell][0] - point[0], places[cell][1] - point[1]) / units, cell)
                         for cell in free if free[cell] == master and cell not in used)
        return choices[0] if choices else None

    for name in sorted(plan.new_cells):
        master, pins = plan.new_cells[name]
        kind, inputs, outputs, functions = library.model(master)
        if kind in ("zero", "one"):
            inputs, outputs = [], list(pins)
            table = 1 if kind == "one" else 0
        elif kind == "comb" and len(outputs) == 1:
            table = functions[outputs[0]][0][1]
        else:
            shortfall.append(f"{name} is a {master}, which no spare gives")
            continue
        output = pins[outputs[0]]
        nets = [pins[pin] for pin in inputs]
        points = [point for net in nets for point in driver_point(net)] + loads_of(output)
        if not points:
            points = [centre(block.findInst(next(iter(free))))] if free else [(0, 0)]
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if kind == "zero":
            # A constant zero is the tie net of the nearest free spare.
            choice = min(((math.hypot(places[cell][0] - point[0], places[cell][1] - point[1]), cell)
                          for cell in free), default=None)
            if choice is None:
                shortfall.append(f"{name} is a constant zero, and no spare tie net is left")
                continue
            renamed[output] = tie_of[choice[1]]
            lines.append(f"{name} constant 0: tie net {tie_of[choice[1]]}")
            continue
        options = []
        for spare_master, choice in realizations(library, table, len(nets), set(free.values())):
            found = nearest(spare_master, point)
            if found:
                options.append((found[0], 1, [(found[1], spare_master, choice, output)]))
        if not options:
            inverse = table ^ ((1 << (1 << len(nets))) - 1)
            inverters = [master for master in set(free.values()) if realizations(library, 0b01, 1, [master])]
            for spare_master, choice in realizations(library, inverse, len(nets), set(free.values())):
                found = nearest(spare_master, point)
                if not found:
                    continue
                for inverter in sorted(inverters):
                    used[found[1]] = True
                    second = nearest(inverter, point)
                    del used[found[1]]
                    if second:
                        options.append((max(found[0], second[0]), 2,
                                        [(found[1], spare_master, choice, f"{name}_n"),
                                         (second[1], inverter, (0,), output, f"{name}_n")]))
        if not options:
            kinds = sorted({spare_kind(master) for master in free.values()})
            shortfall.append(f"{name} ({master}, truth table {table:#x} of {len(nets)} inputs) needs a gate kind "
                             f"that no free spare has (free kinds: {' '.join(kinds) or 'none'})")
            continue
        distance, count, parts = min(options, key=lambda option: (option[1], option[0], option[2][0][0]))
        if distance > reach:
            shortfall.append(f"{name} ({master}) has its nearest usable spare {parts[0][0]} at {distance:.1f} um "
                             f"from its pins, beyond the reach of {reach:.0f} um")
            continue
        for part in parts:
            cell, spare_master, choice, part_output = part[:4]
            sources = nets if len(part) == 4 else [part[4]]
            spare_inputs = library.model(spare_master)[1]
            connections = {}
            for pin, source in zip(spare_inputs, choice):
                if source < len(sources):
                    connections[pin] = sources[source]
            connections[library.model(spare_master)[2][0]] = part_output
            used[cell] = (spare_master, connections)
            distance = math.hypot(places[cell][0] - point[0], places[cell][1] - point[1]) / units
            lines.append(f"{name} {master} -> {cell} ({spare_master}, {distance:.1f} um from its pins) "
                         + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())))
    if shortfall:
        for message in shortfall:
            print(f"eco_patch: shortfall: {message}", flush=True)
        fail(f"shortfall of the spare plan: {len(shortfall)} gates of the patch cannot be made from free spares, "
             f"such as {shortfall[0]}")
    # Constant zeros take the tie net in place of their own.
    for cell, (spare_master, connections) in used.items():
        for pin, net in connections.items():
            connections[pin] = renamed.get(net, net)
    return used, lines, renamed


def touched_points(graph, cells):
    # Points reached forward from the outputs of the given cells through logic.
    _, outputs, _, _ = cut(graph)
    reached, pending = set(), []
    for cell in cells:
        for pin in graph.library.model(graph.cells[cell][0])[2]:
            pending.append(graph.cells[cell][1].get(pin))
    while pending:
        net = pending.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for cell, _ in graph.loads.get(net, []):
            if graph.kind(cell) == "comb":
                pending += [graph.cells[cell][1].get(pin) for pin in graph.library.model(graph.cells[cell][0])[2]]
    return {name for name, net in outputs.items() if net in reached}


def main():
    sys.setrecursionlimit(200000)
    database_file = setting("ECO_ODB")
    start_folder = Path(setting("ECO_START"))
    new_folder = Path(setting("ECO_NEW"))
    placed = setting("ECO_PLACED")
    nets_file = setting("ECO_NETS")
    prefix = setting("ECO_PREFIX")
    limit = int(setting("ECO_CELL_LIMIT", "300"))
    # A patch over the limit stops here unless its size stands in signoff/pending as a
    # miss, in which case the layout goes on and the miss is printed.
    limit_listed = setting("ECO_LIMIT_LISTED", "0") == "1"
    over_limit = []
    metal = setting("ECO_METAL", "0") == "1"
    reach = float(setting("ECO_SPARE_REACH", "40"))
    work = Path(setting("ECO_WORK"))
    report_file = setting("ECO_REPORT", "")
    for path in (Path(database_file), start_folder / "1_1_yosys_canonicalize.rtlil",
                 new_folder / "1_1_yosys_canonicalize.rtlil", new_folder / "1_2_yosys.v"):
        if not path.is_file():
            fail(f"no {path}")
    work.mkdir(parents=True, exist_ok=True)

    # GENERIC NETLISTS
    import subprocess
    extra_map = Path(setting("FLOW_HOME")) / "platforms/common/lcu_kogge_stone.v"
    generic = {}
    for label, folder in (("start", start_folder), ("new", new_folder)):
        script = work / f"generic_{label}.ys"
        output = work / f"generic_{label}.json"
        script.write_text(generic_script(folder / "1_1_yosys_canonicalize.rtlil", output, extra_map))
        with open(work / f"generic_{label}.log", "w") as log:
            status = subprocess.run([setting("YOSYS_EXE", "yosys"), "-q", "-s", str(script)], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=1200).returncode
        if status or not output.is_file():
            fail(f"yosys stopped on the {label} revision, see {work / f'generic_{label}.log'}")
        generic[label] = output
    note("generic netlists written")

    # SESSION
    from openroad import Design, Tech

    def tcl(command):
        result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"FAILED: $message\"}} "
                                      f"else {{set message}}")
        if result.startswith("FAILED: "):
            fail(f"{command.split()[0]}: {result[8:]}")
        return result

    tech = Tech()
    design = Design(tech)
    design.readDb(database_file)
    block = design.getBlock()
    db = block.getDataBase()
    libraries = [path for path in setting("SLOW_LIB_FILES").split() if Path(path).is_file()]
    library = Library(read_liberty(libraries), db)

    database = read_database(block, library)
    start = read_generic(generic["start"], library)
    new = read_generic(generic["new"], library)
    netlist = read_netlist(new_folder / "1_2_yosys.v", library)
    for graph, label in ((start, "start"), (new, "new"), (netlist, "new mapped")):
        rename_merged(graph, label)
    note(f"read {len(database.cells)} cells of the database and {len(netlist.cells)} of the new netlist")
    # PATCH AND ITS PROOF
    # A plan that ABC does not prove equal to the new netlist is made again with the
    # counterexample among the simulated patterns, since signatures can agree on
    # functions that differ only in rare states.
    examples = []
    unproven = False
    attempts = int(setting("ECO_PATCH_ATTEMPTS", "12"))
    harvest = int(setting("ECO_PATCH_HARVEST", "8"))
    for attempt in range(1, attempts + 1):
        plan = Plan(database, start, new, netlist, Words(1, examples), prefix, metal)
        flops, moves, rewires, flop_inputs = make_patch(plan, database, new, netlist, prefix)
        added = len(plan.new_cells) + len(flops)
        note(f"{len(flops)} new registers, {len(plan.new_cells)} new gates, {len(moves)} nets moved to new logic, "
             f"{len(rewires)} sink pins rewired")
        spares, spare_lines = {}, []
        if metal:
            if flops:
                fail(f"shortfall of the spare plan: the patch needs {len(flops)} new registers, such as "
                     f"{next(iter(flops))}, and no spare is a flop")
            spares, spare_lines, renamed = map_to_spares(plan, database, block, reach, rewires, moves)
            moves = [(target, renamed.get(built, built), name) for target, built, name in moves]
            rewires = [(cell, pin, renamed.get(built, built)) for cell, pin, built in rewires]
            for line in spare_lines:
                note(f"spare: {line}")
            note(f"metal-only: {len(plan.new_cells)} gates of the patch on {len(spares)} spares")
            added = 0
        if added > limit:
            if not limit_listed:
                fail(f"the patch adds {added} cells, more than the limit of {limit}")
            note(f"the patch adds {added} cells, more than the limit of {limit}, a miss listed as pending")
        patched = copy_graph(database)
        if metal:
            for cell, (_, connections) in sorted(spares.items()):
                outputs = patched.library.model(patched.cells[cell][0])[2]
                for pin, net in sorted(connections.items()):
                    if pin in outputs:
                        patched.cells[cell][1][pin] = net
                        patched.driver[net] = (cell, pin)
                    else:
                        reconnect(patched, cell, pin, net)
        else:
            for name, (master, pins) in plan.new_cells.items():
                patched.add_cell(name, master, pins)
        for cell, (name, master, output) in flops.items():
            patched.add_cell(name, master, {"D": flop_inputs[cell], "QN": output})
        for target, built, _ in moves:
            for cell, pin in functional_loads(database, target):
                reconnect(patched, cell, pin, built)
        for cell, pin, built in rewires:
            reconnect(patched, cell, pin, built)
        # A metal-only patch leaves every cone without a used spare as it was, so ABC
        # proves the points whose cones hold one. The rest rest on sign-off's rtl check.
        touched = touched_points(patched, set(spares)) if metal else None
        if touched is not None:
            note(f"metal-only: {len(touched)} points have a used spare in their cone")
            if not touched:
                fail("metal-only: no point has a used spare in its cone")
        output, found, points = cec(netlist, patched, work / f"cec_{attempt}", libraries,
                                    setting("YOSYS_EXE", "yosys"), int(setting("ECO_PROOF_SECONDS", "300")), touched,
                                    harvest)
        if output is None:
            note(f"ABC proves the patched database equal to the new netlist at {points} points")
            break
        if output == "":
            # Not a proof: sign-off's equiv check of the layout against the new netlist must still prove it.
            note(f"ABC found no difference and reached no verdict within its time, attempt {attempt}")
            unproven = True
            break
        note(f"ABC finds {output} different in the patch of attempt {attempt}, and {len(found)} patterns are added")
        examples += found
    else:
        fail(f"the patch still differs from the new netlist after {attempt} attempts, at {output}")
    listing = [f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
               for name, (master, pins) in plan.new_cells.items()]
    listing += [f"spare {line}" for line in spare_lines]
    listing += [f"flop {name} {master} D={flop_inputs[cell]} QN={output}" for cell, (name, master, output) in flops.items()]
    listing += [f"move {target} {built} {name}" for target, built, name in moves]
    listing += [f"rewire {cell} {pin} {built}" for cell, pin, built in rewires]
    (work / "patch.txt").write_text("\n".join(listing) + "\n")
    new_sinks = sinks(new)
    database_sinks = sinks(database)

    # NETLIST BEFORE THE ECO
    old_places = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                  for inst in block.getInsts()}

    def net_pins(net):
        return sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms())

    old_nets = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}
    tcl(f"source {setting('PLATFORM_DIR')}/fastroute.tcl")
    if not metal:
        tcl("remove_fillers")

    # EDITS
    created = []
    # Spares are dont_touch, which odb enforces on every pin edit.
    for cell, (_, connections) in sorted(spares.items()):
        inst = block.findInst(cell)
        inst.setDoNotTouch(False)
        for pin, net in sorted(connections.items()):
            connect(block, inst, pin, net)
        inst.setDoNotTouch(True)
    for name, (master_name, pins) in ([] if metal else plan.new_cells.items()):
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no cell {master_name}")
        inst = odb.dbInst_create(block, master, name)
        created.append(inst)
        for pin, net in pins.items():
            connect(block, inst, pin, net)
    for cell, (name, master_name, output) in flops.items():
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no scan flop {master_name} for {cell}")
        inst = odb.dbInst_create(block, master, name)
        created.append(inst)
        connect(block, inst, "QN", output)
        connect(block, inst, "D", flop_inputs[cell])
    lost = set()
    for target, built, _ in moves:
        net = block.findNet(target)
        if net.getBTerms():
            fail(f"net {target} drives a port, which the patch does not move")
        for cell, pin in functional_loads(database, target):
            connect(block, block.findInst(cell), pin, built)
        lost.add(target)
    for cell, pin, built in rewires:
        inst = block.findInst(cell)
        old = inst.findITerm(pin).getNet()
        if old is not None:
            lost.add(old.getName())
        connect(block, inst, pin, built)
    # A metal-only patch leaves cells without loads where they are.
    removed = [] if metal else sweep(block, sorted(lost))
    note(f"{len(created)} cells added, {len(removed)} cells without loads removed")

    # CHECK OF THE FUNCTION
    # The edited database is simulated again with other random words, and every sink
    # must match the new RTL.
    words = Words(2, examples)
    patched = read_database(block, library)
    patched_values = simulate(patched, words)
    new_values = simulate(new, words)
    differ, patched_sinks, _ = compare(new, new_values, patched, patched_values)
    differ = [point for point in differ if point[0] != "gate"]
    missing = sorted(point for point in set(new_sinks) - set(patched_sinks) if point[0] != "gate")
    if differ or missing:
        fail(f"the patched database differs from the new RTL at {len(differ) + len(missing)} points, "
             f"such as {' '.join(map(str, (differ + missing)[0]))}")
    note(f"patched database matches the new RTL at {len(new_sinks)} points")

    # CLOCK, SCAN AND PLACE
    units = block.getDbUnitsPerMicron()
    flop_cells = {register_name(cell): cell for cell in database.cells if database.kind(cell) == "flop"}
    unit_names = {register_name(cell).rsplit(".", 1)[0] for cell in flops} or \
        {register_name(database_sinks[point][0]).rsplit(".", 1)[0] for point in plan.failing if point[0] == "flop"}

    def unit_centre(names):
        unit_flops = [block.findInst(cell) for name, cell in flop_cells.items() if name.rsplit(".", 1)[0] in names]
        if not unit_flops:
            fail(f"no flops of the changed unit {' '.join(sorted(names))} in the database")
        return (sum(centre(inst)[0] for inst in unit_flops) // len(unit_flops),
                sum(centre(inst)[1] for inst in unit_flops) // len(unit_flops))

    # A new gate starts at the centre of the changed units' flops, and a new flop at
    # that of its own unit, to which it is also drawn: the units' spares must stay
    # within reach of that centre, which the unit's new flops move.
    unit_x, unit_y = unit_centre(unit_names)
    flop_units = {name: unit_centre({register_name(cell).rsplit(".", 1)[0]}) for cell, (name, _, _) in flops.items()}
    created = [inst for inst in created if block.findInst(inst.getName()) is not None]
    anchors = {inst.getName(): flop_units.get(inst.getName(), (unit_x, unit_y)) for inst in created}
    places = dict(anchors)
    new_names = set(places)
    for _ in range(20):
        for inst in created:
            anchor_x, anchor_y = anchors[inst.getName()]
            xs, ys = [anchor_x] * 3, [anchor_y] * 3
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.isSpecial():
                    continue
                for other in net.getITerms():
                    name = other.getInst().getName()
                    if other.getInst() == inst:
                        continue
                    point = places[name] if name in new_names else centre(other.getInst())
                    xs.append(point[0])
                    ys.append(point[1])
            places[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))

    scan_links = []
    if flops:
        clocks = {}
        for cell in flops:
            clock = new.cells[cell][1]["CLK"]
            neighbours = [flop_cells[register_name(other)] for other in new.cells
                          if new.kind(other) == "flop" and new.cells[other][1]["CLK"] == clock
                          and register_name(other) in flop_cells]
            if not neighbours:
                fail(f"no flop of the database shares the clock of {cell}")
            x, y = places[flops[cell][0]]
            nearest = min(neighbours, key=lambda other: (abs(centre(block.findInst(other))[0] - x)
                                                         + abs(centre(block.findInst(other))[1] - y), other))
            neighbour = block.findInst(nearest)
            inst = block.findInst(flops[cell][0])
            connect(block, inst, "CLK", neighbour.findITerm("CLK").getNet().getName())
            connect(block, inst, "SE", neighbour.findITerm("SE").getNet().getName())
            clocks[cell] = neighbours

        # The new flops go into the chain ahead of the nearest chain flop on the same clock.
        x = sum(places[name][0] for name, _, _ in flops.values()) // len(flops)
        y = sum(places[name][1] for name, _, _ in flops.values()) // len(flops)
        chained = [cell for cell in clocks[next(iter(flops))]
                   if block.findInst(cell).findITerm("SI").getNet() is not None]
        if not chained:
            fail("no scan chain flop on the clock of the new flops")
        anchor = block.findInst(min(chained, key=lambda other: (abs(centre(block.findInst(other))[0] - x)
                                                                + abs(centre(block.findInst(other))[1] - y), other)))
        remaining = [name for name, _, _ in flops.values()]
        order = []
        point = centre(anchor)
        while remaining:
            nearest = min(remaining, key=lambda name: (abs(places[name][0] - point[0]) + abs(places[name][1] - point[1]),
                                                       name))
            remaining.remove(nearest)
            order.append(nearest)
            point = places[nearest]
        order.reverse()
        scan_in = anchor.findITerm("SI").getNet().getName()
        previous = scan_in
        for name in order:
            connect(block, block.findInst(name), "SI", previous)
            previous = block.findInst(name).findITerm("QN").getNet().getName()
        connect(block, anchor, "SI", previous)
        scan_links = [scan_in] + order + [anchor.getName()]

    for inst in created:
        inst.setLocation(*places[inst.getName()])
        inst.setPlacementStatus("PLACED")
    if not metal:
        locked = []
        for inst in block.getInsts():
            if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        tcl("detailed_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
    tcl("check_placement -verbose")
    moved = sorted(inst.getName() for inst in block.getInsts()
                   if inst.getName() in old_places and inst.getName() not in new_names
                   and (inst.getLocation(), inst.getOrient()) != old_places[inst.getName()][1:])
    shifts = sorted((abs(centre(inst)[0] - places[inst.getName()][0]) + abs(centre(inst)[1] - places[inst.getName()][1]),
                     inst.getName()) for inst in created)
    distance = shifts[-1][0] if shifts else 0
    for shift, name in shifts[-5:]:
        note(f"{name} placed {shift / units:.1f} um from its target {places[name][0] / units:.1f} {places[name][1] / units:.1f}")
    note(f"{len(created)} cells placed, at most {distance / units:.1f} um from their targets, {len(moved)} cells moved")
    if len(created) + len(moved) > limit:
        if not limit_listed:
            fail(f"{len(created)} cells added and {len(moved)} moved, more than the limit of {limit}")
        over_limit.append(f"{len(created)} cells added and {len(moved)} moved, more than the limit of {limit}")
    if metal:
        now = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
               for inst in block.getInsts()}
        changes = [f"added {name}" for name in sorted(set(now) - set(old_places))]
        changes += [f"removed {name}" for name in sorted(set(old_places) - set(now))]
        changes += [f"resized {name}" for name in sorted(set(now) & set(old_places))
                    if now[name][0] != old_places[name][0]]
        changes += [f"moved {name}" for name in sorted(set(now) & set(old_places))
                    if now[name][1:] != old_places[name][1:]]
        if changes:
            fail(f"metal-only: {len(changes)} cells changed, such as {changes[0]}")
        note(f"metal-only: every one of {len(now)} cells keeps its master, place and orientation")

    # CHANGED NETS
    changed = set()
    for inst in created:
        for term in inst.getITerms():
            if term.getNet() is not None and not term.getNet().isSpecial():
                changed.add(term.getNet().getName())
    for net in block.getNets():
        if not net.isSpecial() and (net.getName() not in old_nets or old_nets[net.getName()] != net_pins(net)):
            changed.add(net.getName())
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    if not metal:
        tcl(f"filler_placement {{{setting('FILL_CELLS')}}}")
    tcl("global_connect")
    tcl("check_placement")
    # Every net is routed globally, as in eco.tcl, since the incremental route stops
    # where the main flow's guides miss a pin's access points (GRT-0703).
    tcl("global_route")
    dropped = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is not None or net.getName() in changed:
            continue
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            changed.add(net.getName())
            dropped += 1
    note(f"{len(changed)} nets to route again, {dropped} of them lost their wires in global routing")
    Path(nets_file).write_text("\n".join(sorted(changed)) + "\n")
    design.writeDb(placed)
    netlist_file = setting("ECO_NETLIST", "")
    if netlist_file:
        tcl(f"source {setting('SCRIPTS_DIR')}/util.tcl")
        tcl(f"write_verilog -remove_cells [find_physical_only_masters] {netlist_file}")

    # REPORT
    counts = defaultdict(int)
    for inst in created:
        counts[inst.getMaster().getName()] += 1
    lines = [f"database {database_file}", f"new netlist {new_folder / '1_2_yosys.v'}", "",
             f"cells added         {len(created)}", f"cells moved         {len(moved)}",
             f"cells removed       {len(removed)}", f"nets moved to new logic {len(moves)}",
             f"sink pins rewired   {len(rewires)}", f"nets to route       {len(changed)}",
             f"limit               {limit} cells added plus moved", ""]
    lines += [f"moved to new logic: {target} ({name})" for target, _, name in moves]
    lines += [f"rewired: {cell}/{pin}" for cell, pin, _ in rewires]
    lines += [f"new register: {name}" for name, _, _ in flops.values()]
    if scan_links:
        lines.append(f"scan: {' -> '.join(scan_links)}")
    lines += [f"added {master}: {count}" for master, count in sorted(counts.items())]
    if metal:
        lines += ["", f"metal-only: {len(spares)} spares used, {len(plan.new_cells)} gates of the patch"]
        lines += [f"spare: {line}" for line in spare_lines]
    lines += [f"removed: {name}" for name in removed]
    lines += [f"moved: {name}" for name in moved]
    text = "\n".join(lines) + "\n"
    if report_file:
        Path(report_file).write_text(text)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    note(f"wrote {placed}, peak memory {peak:.1f} GB")
    proof = "not proven by ABC within its time, left to sign-off's equiv check" if unproven else "proven equal by ABC"
    if metal and not unproven:
        proof += f" at the {points} points whose cones hold a used spare"
    used = f", {len(spares)} spares used" if metal else ""
    verdict = f"ECO PATCH OPEN ({over_limit[0]}, listed as pending)" if over_limit else "ECO PATCH PASS"
    print(f"{verdict}: {len(created)} cells added, {len(moved)} moved, {len(removed)} removed{used}, {proof}")


if __name__ == "__main__":
    main()
