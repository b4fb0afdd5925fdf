import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 10
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
LIBERTY_GROUPS = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                  "SIMPLE_{vt}_TT_nldm_211120.lib.gz")


class ScanError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise ScanError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ScanError(f"{command[0]} stopped with exit code {result.returncode}, see {log}\n" + "\n".join(tail))
    return time.time() - started


# REFERENCE CHAINS
def read_chains(path):
    if not Path(path).is_file():
        raise ScanError(f"no chain list at {path}")
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split(" ", 1)
        if fields[0] == "chain":
            index, length, inversions = (int(value) for value in fields[1].split())
            chains.append({"index": index, "length": length, "inversions": inversions, "flops": []})
        elif chains and len(fields) == 2:
            chains[-1]["flops"].append((fields[1], int(fields[0]) % 2))
        else:
            raise ScanError(f"{path}: cannot read '{line[:80]}'")
    if [chain["index"] for chain in chains] != list(range(8)):
        raise ScanError(f"{path} does not list chains 0 to 7")
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or not chain["length"]:
            raise ScanError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} of {chain['length']} flops")
    return chains


# CELL MODELS
# Functional models come from the kit's Liberty through Yosys. The clock gate and the
# SRAMs are not in it, so their models come from the testbench folder.
def cell_library(work, timeout):
    library = work / "asap7_cells.v"
    if library.is_file():
        return library
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    commands = []
    for vt in VT_FLAVOURS:
        for group in LIBERTY_GROUPS:
            path = folder / f"asap7sc7p5t_{group.format(vt=vt)}"
            if not path.is_file():
                raise ScanError(f"missing Liberty file {path}")
            commands.append(f"read_liberty -ignore_miss_func {path}")
    commands.append(f"write_verilog -noattr {library}.partial")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log", timeout)
    os.replace(f"{library}.partial", library)
    return library


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


# Tap, filler and decap cells have no pins and no Liberty function, so each gets an
# empty module. Other sizes and flavours of the clock gate, which the ECO stage puts
# in for clock-pin slew, wrap the ICGx1 model. Any other cell without a model stops
# the run.
def physical_stubs(netlist_text, known, path):
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist_text, re.M)) - {"module", "input", "output", "wire"}
    missing = sorted(used - known)
    stubs = []
    for name in missing:
        if re.match(r"ICGx\d+_ASAP7_75t_(R|L|SL)$", name) and "ICGx1_ASAP7_75t_R" in known:
            stubs.append(f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
            continue
        if not re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_", name):
            raise ScanError(f"the netlist uses {name}, which has no model")
        stubs.append(f"module {name};\nendmodule\n")
    Path(path).write_text("".join(stubs))
    return path


# NETLIST
def top_ports(text):
    header = re.search(r"^module\s+hmb_engine\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise ScanError("the netlist has no module hmb_engine")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not match:
        raise ScanError(f"instance {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def si_net(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        raise ScanError(f"instance {name} has no SI connection")
    return match.group(1).strip(), start + match.start(1), start + match.end(1)


def set_si(text, name, net):
    _, first, last = si_net(text, name)
    return text[:first] + net + text[last:]


# Faults for showing that the check fails: one SI net cut in the middle of a chain,
# or two neighbouring flops exchanged on their chain.
def inject(text, chains, fault):
    if fault == "cut":
        chain = chains[3]
        name = chain["flops"][chain["length"] // 2][0]
        print(f"fault: SI of {name} (chain 3, position {chain['length'] // 2}) tied low")
        return set_si(text, name, "1'b0")
    chain = chains[2]
    position = chain["length"] // 2
    first, second, following = (chain["flops"][position + step][0] for step in range(3))
    into_first = si_net(text, first)[0]
    into_second = si_net(text, second)[0]
    into_following = si_net(text, following)[0]
    print(f"fault: {first} and {second} exchanged on chain 2 at positions {position} and {position + 1}")
    text = set_si(text, second, into_first)
    text = set_si(text, first, into_following)
    return set_si(text, following, into_second)


# STIMULUS
# Every chain is shifted for the same number of cycles, in loads as long as the longest
# chain. The first and last loads are pseudo-random. Load k in between leaves bit k-1 of
# its position in every flop, so any two flops of a chain differ in at least one load
# and a reordered chain shows in the flop states even where scan_out looks right.
def stimulus(chains, seed):
    longest = max(chain["length"] for chain in chains)
    index_loads = max(1, (longest - 1).bit_length())
    loads = index_loads + 2
    cycles = loads * longest
    streams = []
    for chain in chains:
        generator = random.Random(seed * 131 + chain["index"])
        stream = [generator.getrandbits(1) for _ in range(cycles)]
        for load in range(1, index_loads + 1):
            last = (load + 1) * longest - 1
            for position, (_, parity) in enumerate(chain["flops"]):
                stream[last - position] = ((position >> (load - 1)) & 1) ^ parity
        streams.append(stream)
    snapshots = [(load + 1) * longest for load in range(loads)]
    return streams, cycles, snapshots


def expected_state(chain, stream, cycle):
    return "".join(str(stream[cycle - 1 - position] ^ parity)
                   for position, (_, parity) in enumerate(chain["flops"]))


# TESTBENCH
def testbench(path, ports, chains, cycles, snapshots, stimulus_file):
    tied = {"clk": "shift_clock", "clk_reg": "shift_clock", "scan_en": "1'b1", "test_mode": "1'b1",
            "core_rst_n": "1'b1", "reg_rst_n": "1'b1", "scan_in": "scan_in"}
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if direction == "input":
            connections.append(f"    .{name}({tied.get(name, chr(39) + '0')})")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
    missing = [name for name in tied if name not in ports]
    if missing:
        raise ScanError(f"the netlist has no port {', '.join(missing)}")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic       shift_clock = 1'b0;",
        "  logic [7:0] scan_in = 8'b0;",
        "  wire  [7:0] scan_out;",
        f"  logic [7:0] pattern [0:{cycles - 1}];",
        "",
        "  hmb_engine dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  task automatic dump_state;",
    ]
    for chain in chains:
        lines.append(f'    $write("F {chain["index"]} ");')
        for name, _ in chain["flops"]:
            lines.append(f'    $write("%b", dut.\\{name} .QN);')
        lines.append('    $write("\\n");')
    lines += [
        "  endtask",
        "",
        "  // Inputs change and outputs are read at the falling edge, half a period",
        "  // away from the capturing edge of every flop.",
        "  initial begin",
        f'    $readmemb("{stimulus_file}", pattern);',
        f"    for (int cycle = 0; cycle <= {cycles}; cycle++) begin",
        '      $display("O %0d %b", cycle, scan_out);',
        f"      if (cycle > 0 && cycle % {snapshots[0]} == 0) begin",
        '        $display("S %0d", cycle);',
        "        dump_state();",
        "      end",
        f"      if (cycle < {cycles}) begin",
        "        scan_in = pattern[cycle];",
        f"        #{PERIOD_NS // 2} shift_clock = 1'b1;",
        f"        #{PERIOD_NS // 2} shift_clock = 1'b0;",
        "      end",
        "    end",
        '    $display("SCAN SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# COMPARISON
def judge(log, chains, streams, cycles, snapshots):
    outputs = {}
    states = {}
    current = None
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("O "):
            _, cycle, bits = line.split()
            outputs[int(cycle)] = bits
        elif line.startswith("S "):
            current = int(line.split()[1])
        elif line.startswith("F ") and current is not None:
            _, chain, bits = line.split()
            states[(current, int(chain))] = bits
        elif line.startswith("SCAN SHIFT DONE"):
            done = True
    if not done or len(outputs) != cycles + 1:
        raise ScanError(f"the simulation ended early, see {log}")
    failures = []
    for chain, stream in zip(chains, streams):
        index = chain["index"]
        inversion = chain["inversions"] % 2
        wrong = []
        for cycle in range(chain["length"], cycles + 1):
            bit = outputs[cycle][7 - index]
            if bit != str(stream[cycle - chain["length"]] ^ inversion):
                wrong.append(cycle)
        if wrong:
            failures.append(f"chain {index}: scan_out[{index}] wrong in {len(wrong)} of "
                            f"{cycles + 1 - chain['length']} cycles, first at cycle {wrong[0]}")
        misplaced = {}
        for cycle in snapshots:
            seen = states.get((cycle, index))
            wanted = expected_state(chain, stream, cycle)
            if seen is None or len(seen) != len(wanted):
                raise ScanError(f"no state of chain {index} at cycle {cycle} in {log}")
            for position, (bit, good) in enumerate(zip(seen, wanted)):
                if bit != good:
                    misplaced.setdefault(position, cycle)
        if misplaced:
            names = ", ".join(f"{chain['flops'][position][0]} (position {position})"
                              for position in sorted(misplaced)[:4])
            failures.append(f"chain {index}: {len(misplaced)} flops hold the wrong state, such as {names}")
        status = "wrong" if wrong or misplaced else "ok"
        print(f"chain {index}: {chain['length']} flops, {'inverting' if inversion else 'not inverting'}, "
              f"{cycles + 1 - chain['length']} scan_out cycles and {len(snapshots)} flop-state loads {status}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the hmb_engine netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=("cut", "swap"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(arguments.chains)
        if not Path(arguments.netlist).is_file():
            raise ScanError(f"no netlist at {arguments.netlist}")
        text = Path(arguments.netlist).read_text()
        ports = top_ports(text)
        if arguments.fault:
            text = inject(text, chains, arguments.fault)
        netlist = work / "netlist.v"
        netlist.write_text(text)

        library = cell_library(work, arguments.timeout)
        models = sorted(glob.glob(str(ROOT / "tb" / "models" / "*.v")))
        if not models:
            raise ScanError("no macro models in tb/models")
        stubs = physical_stubs(text, defined_modules([library, *models]), work / "physical_cells.v")

        streams, cycles, snapshots = stimulus(chains, arguments.seed)
        pattern = work / "pattern.mem"
        pattern.write_text("".join(
            "".join(str(streams[chain][cycle]) for chain in range(7, -1, -1)) + "\n" for cycle in range(cycles)))
        bench = work / "scan_shift_tb.sv"
        testbench(bench, ports, chains, cycles, snapshots, pattern)
        sources = [str(library), *models, str(stubs), str(netlist), str(bench)]

        log = work / "simulation.log"
        build = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-j", "4",
                     "--Mdir", str(work / "obj"), "-o", "scan_shift_tb",
                     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", *sources],
                    work / "build.log", arguments.timeout)
        simulate = run([str(work / "obj" / "scan_shift_tb")], log, arguments.timeout)
        print(f"verilator: build {build:.0f} s, {cycles} shift cycles in {simulate:.0f} s")
        failures = judge(log, chains, streams, cycles, snapshots)
    except ScanError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    for failure in failures:
        print(f"SCAN SHIFT FAIL: {failure}")
    if failures:
        return 1
    flops = sum(chain["length"] for chain in chains)
    print(f"SCAN SHIFT PASS: 8 chains, {flops} flops, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
