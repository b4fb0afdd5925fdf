#!/usr/bin/env python3
"""Copies a SPEF without the parasitics of the listed nets."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--nets", required=True, help="one net name a line, as the database spells it")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


listed = {plain(line.strip()) for line in open(arguments.nets) if line.strip()}
if not listed:
    sys.exit(f"spef_drop: {arguments.nets} lists no net")

# NAME MAP
# Indices of the listed nets. The map ends at the first blank line after it.
dropped_keys = set()
partial = arguments.output + ".part"
with open(arguments.spef) as source, open(partial, "w") as output:
    section = "header"
    skipping = False
    nets_seen = 0
    nets_dropped = 0
    for line in source:
        if section == "header" and line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and not line.strip():
            section = "body"
        elif section == "map":
            found = re.match(r"(\*\d+)\s+(\S+)", line)
            if not found:
                sys.exit(f"spef_drop: unreadable name map line: {line.rstrip()}")
            if plain(found.group(2)) in listed:
                dropped_keys.add(found.group(1))
        elif section == "body" and line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"spef_drop: unreadable net line: {line.rstrip()}")
            nets_seen += 1
            skipping = fields[1] in dropped_keys or plain(fields[1]) in listed
            nets_dropped += skipping
        if not skipping:
            output.write(line)
        elif line.startswith("*END"):
            skipping = False

if section != "body" or not nets_seen:
    sys.exit(f"spef_drop: no nets found in {arguments.spef}")
# A patch always changes the pins of some existing nets, so a list that matches none of
# the SPEF's nets is spelled differently from it.
if not nets_dropped:
    sys.exit(f"spef_drop: none of the {len(listed)} listed nets is in {arguments.spef}")
os.replace(partial, arguments.output)
print(f"spef_drop: {nets_dropped} of {nets_seen} nets dropped, {len(listed)} listed, "
      f"{len(listed) - nets_dropped} listed nets have no parasitics there")
