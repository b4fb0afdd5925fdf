#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a source file, with text replaced if asked.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                    help="text to replace in the copy, which must occur exactly once")
args = parser.parse_args()

with open(args.source) as source:
    text = source.read()

for old, new in args.replace:
    count = text.count(old)
    if count != 1:
        sys.exit(f"COPY FAIL: '{old}' occurs {count} times in {args.source}, expected once")
    text = text.replace(old, new)

with open(args.output, "w") as output:
    output.write(text)
