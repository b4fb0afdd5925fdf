#!/usr/bin/env python3
"""Writes a revision's design.json with its paths counted from the project's root."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True, help="the patched copy, relative to the root")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(os.path.join(arguments.sources, "design.json")) as handle:
    design = json.load(handle)


# Files of the patched copy move under it; the rest (model, flow, constraints) stay.
def moved(path):
    inside = os.path.join(arguments.sources, path)
    if os.path.exists(inside):
        return inside
    if os.path.exists(path):
        return path
    sys.exit(f"design_paths: {path} is neither in {arguments.sources} nor in the root")


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design.get(key, [])]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"].get(key, [])]
for key in ("spec", "model"):
    if key in design:
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_paths: wrote {arguments.output}")
