import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--first", required=True)      # results folder of the first copy
parser.add_argument("--second", required=True)
parser.add_argument("--report", required=True)
# The synthesis of the patched sources records their paths, which hold each copy's
# folder name. Both names have the same length, and each is replaced by the other's
# before the bytes are compared.
parser.add_argument("--first-name", default="")
parser.add_argument("--second-name", default="")
args = parser.parse_args()
if len(args.first_name) != len(args.second_name):
    sys.exit("REPEAT FAIL: the two copies' folder names must have the same length")

first, second = Path(args.first), Path(args.second)
names = sorted({path.name for folder in (first, second) if folder.is_dir()
                for path in folder.iterdir() if path.is_file()})
if not names:
    sys.exit(f"REPEAT FAIL: no results in {first} or {second}")


# A GDS library and each of its structures carry the time at which they were written
# (the BGNLIB and BGNSTR records), and those dates are set to zero before a compare.
def without_dates(data):
    data = bytearray(data)
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        if data[offset + 2:offset + 4] in (b"\x01\x02", b"\x05\x02"):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(data)


# A SPEF names the time of its extraction on its *DATE line, which is blanked.
def without_spef_date(data):
    return re.sub(rb'^\*DATE "[^"\n]*"', b'*DATE ""', data, count=1, flags=re.MULTILINE)


def same(one, two):
    first_bytes, second_bytes = one.read_bytes(), two.read_bytes()
    if first_bytes == second_bytes:
        return "equal"
    if one.suffix == ".gds" and without_dates(first_bytes) == without_dates(second_bytes):
        return "equal but for the GDS dates"
    if one.suffix == ".spef" and without_spef_date(first_bytes) == without_spef_date(second_bytes):
        return "equal but for the SPEF date"
    if args.first_name and args.first_name.encode() in first_bytes:
        if first_bytes.replace(args.first_name.encode(), args.second_name.encode()) == second_bytes:
            return "equal but for the copy's folder name"
    return "differs"


lines = [f"first  {first}", f"second {second}", "", f"{'file':32} {'bytes':>12}  result"]
differ = []
for name in names:
    one, two = first / name, second / name
    if not one.is_file() or not two.is_file():
        result = f"only in the {'first' if one.is_file() else 'second'} copy"
        size = (one if one.is_file() else two).stat().st_size
    else:
        size = one.stat().st_size
        result = same(one, two) if one.stat().st_size == two.stat().st_size else "differs"
    if not result.startswith("equal"):
        differ.append(name)
    lines.append(f"{name:32} {size:12,}  {result}")

if differ:
    lines.append(f"REPEAT FAIL: {len(differ)} of {len(names)} files differ: {', '.join(differ)}")
else:
    lines.append(f"REPEAT PASS: all {len(names)} files equal byte for byte, with the copy's folder name swapped "
                 f"where a file names it, and the dates of a GDS or SPEF blanked")
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if differ else 0)
