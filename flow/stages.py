#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each stage: its own input files, the config.mk sections that set it, and the
# results that the ORFS make rules write for it, in order.
STAGES = [
    ("yosys",
     ["design.json"],
     ["DESIGN", "CORNERS", "SYNTHESIS"],
     ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v"]),
    ("synth",
     ["constraints/func.sdc"],
     [],
     ["1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"]),
    ("floorplan",
     ["flow/setup.tcl", "flow/pins.tcl", "flow/north_pins.txt", "flow/scan_swap.tcl",
      "flow/floorplan.tcl", "flow/pdn.tcl"],
     ["FLOORPLAN"],
     ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl",
      "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("place",
     ["flow/place.tcl", "flow/resize.tcl", "flow/repair.tcl"],
     ["PLACEMENT"],
     ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb", "3_4_place_resized.odb",
      "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts",
     ["flow/cts_prepare.tcl", "flow/post_cts.tcl", "flow/cts_sram.tcl"],
     ["CLOCK TREE"],
     ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("route",
     ["flow/route_margin.tcl", "flow/route_global.tcl", "flow/route_fill.tcl",
      "flow/route_check.tcl", "flow/slack_summary.tcl"],
     ["ROUTING"],
     ["5_1_grt.odb", "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("final",
     ["flow/final_timing.tcl", "flow/slack_summary.tcl"],
     ["REPORTS"],
     ["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc", "6_final.v", "6_final.def",
      "6_final.spef", "6_final.gds"]),
]


def config_sections():
    sections = {}
    name = None
    for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
        match = re.fullmatch(r"# ([A-Z][A-Z ]+)", line.strip())
        if match:
            name = match.group(1)
            continue
        if name and line.strip() and not line.lstrip().startswith("#"):
            sections.setdefault(name, []).append(line.strip())
    return sections


def content(path):
    # Comment lines of scripts and constraints change no result.
    text = path.read_bytes()
    if path.suffix in (".tcl", ".sdc", ".py"):
        text = b"\n".join(line for line in text.splitlines() if not line.lstrip().startswith(b"#"))
    return text


def digest(files, sections, extra):
    hasher = hashlib.sha256()
    for name in files:
        path = Path(name) if os.path.isabs(name) else ROOT / name
        hasher.update(name.encode() + b"\0" + content(path) + b"\0")
    for line in sections:
        hasher.update(line.encode() + b"\n")
    hasher.update(extra.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=[stage[0] for stage in STAGES])
    parser.add_argument("--results", required=True)
    parser.add_argument("--extra", default="")
    args = parser.parse_args()

    results = Path(args.results)
    results.mkdir(parents=True, exist_ok=True)
    sections = config_sections()
    # Paths from the root, so that a checkout elsewhere keeps its results.
    verilog = json.loads((ROOT / "design.json").read_text())["files"]
    moment = time.time()
    stale = False
    upstream = 0.0
    for name, files, keys, outputs in STAGES:
        inputs = files + (verilog if name == "yosys" else [])
        lines = [line for key in keys for line in sections.get(key, [])]
        value = digest(inputs, lines, args.extra if name == "yosys" else "")
        record = results / f".inputs-{name}"
        previous = record.read_text() if record.exists() else ""
        times = [(results / output).stat().st_mtime for output in outputs if (results / output).exists()]
        if previous != value:
            if not stale and previous:
                print(f"flow: inputs of {name} changed, restarting there")
            stale = True
        elif times and min(times) < upstream:
            stale = True
        upstream = max(times, default=upstream)
        if stale:
            for output in outputs:
                (results / output).unlink(missing_ok=True)
            record.write_text(value)
            # The yosys rule copies the SDC beside the netlist. When only the SDC
            # changed, the copy is refreshed here and the netlist is kept.
            if name == "synth" and (results / "1_2_yosys.v").exists():
                shutil.copyfile(ROOT / "constraints" / "func.sdc", results / "1_2_yosys.sdc")
        else:
            # Unchanged content: the results are made newer than their inputs, so
            # that a new checkout or a touched file does not rerun the stage.
            for output in outputs:
                path = results / output
                if path.exists():
                    moment += 0.01
                    os.utime(path, (moment, moment))
        if name == args.stage:
            break


if __name__ == "__main__":
    main()
