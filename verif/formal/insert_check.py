#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Copy an RTL file with a check block inserted before its last endmodule.")
parser.add_argument("rtl")
parser.add_argument("check")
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

# The check goes in front of the last endmodule, so the copy keeps the RTL line numbers
end = text.rfind("endmodule")
if end < 0 or text[end:].strip() != "endmodule":
    sys.exit(f"FORMAL FAIL: {args.rtl} does not end with endmodule")

with open(args.check) as check:
    block = check.read()

with open(args.output, "w") as output:
    output.write(text[:end] + "\n" + block + "\n" + text[end:])
