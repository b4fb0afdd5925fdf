#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy hmb_data_banks with its data macros replaced by ports.")
parser.add_argument("rtl")
parser.add_argument("module")
parser.add_argument("output")
parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                    help="text to replace in the copy, which must occur exactly once")
args = parser.parse_args()

with open(args.rtl) as source:
    text = source.read()

for old, new in args.replace:
    count = text.count(old)
    if count != 1:
        sys.exit(f"FORMAL FAIL: '{old}' occurs {count} times in {args.rtl}, expected once")
    text = text.replace(old, new)

header = "module hmb_data_banks ("
if text.count(header) != 1:
    sys.exit(f"FORMAL FAIL: no single '{header}' in {args.rtl}")
text = text.replace(header, f"module {args.module} (\n"
                    "  input  logic [7:0][127:0] ram_rdata,\n"
                    "  output logic [7:0]        ram_ce,\n"
                    "  output logic [7:0]        ram_we,\n"
                    "  output logic [7:0][7:0]   ram_addr,\n"
                    "  output logic [7:0][127:0] ram_wdata,")

# The macro's pins become ports of the copy, and its read data a free input, so the
# proof holds for any contents of the macros.
start = text.find("    hmb_data_ram u_data_ram (")
if start < 0 or text.count("hmb_data_ram u_data_ram (") != 1:
    sys.exit(f"FORMAL FAIL: no single data macro instance in {args.rtl}")
end = text.index(");", start) + 2
pins = dict(re.findall(r"\.(\w+)\s*\((.*)\),?\n", text[start:end] + "\n"))
if set(pins) != {"clk", "ce", "we", "addr", "wdata", "rdata"}:
    sys.exit(f"FORMAL FAIL: unexpected data macro pins {sorted(pins)} in {args.rtl}")
text = (text[:start]
        + f"    assign ram_ce[m]    = {pins['ce']};\n"
        + f"    assign ram_we[m]    = {pins['we']};\n"
        + f"    assign ram_addr[m]  = {pins['addr']};\n"
        + f"    assign ram_wdata[m] = {pins['wdata']};\n"
        + f"    assign {pins['rdata']} = ram_rdata[m];"
        + text[end:])

with open(args.output, "w") as output:
    output.write(text)
