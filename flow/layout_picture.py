import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the same database")
parser.add_argument("--output", required=True)
parser.add_argument("--mark", nargs="*", default=[], help="instance names or glob patterns")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--show", nargs="*", default=[], help="routing layers drawn over the cells, such as M4")
parser.add_argument("--hide", nargs="*", default=["V7", "M8", "V8", "M9", "V9"], help="layers never drawn")
parser.add_argument("--drop", nargs="*", default=["FILLER*", "DECAP*", "TAPCELL*"], help="cells left out")
parser.add_argument("--layers", default=str(platform / "KLayout/asap7.lyp"))
args = parser.parse_args()


def fail(message):
    sys.exit(f"layout_picture: {message}")


# LAYER NUMBERS
# The platform's layer properties name each layer after its number, such as
# "80 / 0 M8 drawing". Their colours are pale tints for a light editor, so the
# picture uses its own.
numbers = {}
for block in re.findall(r"<properties>(.*?)</properties>", Path(args.layers).read_text(), re.S):
    name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
    source = re.search(r"<source>\s*(\d+)/(\d+)", block)
    if name and source:
        numbers.setdefault(name.group(1), set()).add(int(source.group(1)))
for name in args.show + args.hide + ["BOUNDARY", "SLVT"]:
    if name not in numbers:
        fail(f"layer {name} is not in {args.layers}")
hidden = {number for name in args.hide for number in numbers[name]}
palette = [0xd07030, 0x30b0b0, 0xb040c0, 0x60c040, 0xc0c040, 0x4080ff]
routing = {number: palette[position % len(palette)]
           for position, name in enumerate(args.show) for number in numbers[name] if number not in hidden}
boundary = min(numbers["BOUNDARY"])
slvt = min(numbers["SLVT"])

# LEF SIZES
sizes = {}
blocks = set()
for lef in platform.glob("lef/*.lef"):
    master = None
    for line in lef.read_text(errors="replace").splitlines():
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            master = fields[1]
        elif fields[:1] == ["SIZE"] and master:
            sizes[master] = (float(fields[1]), float(fields[3]))
        elif fields[:2] == ["CLASS", "BLOCK"] and master:
            blocks.add(master)

# MACROS AND MARKED INSTANCES
# Only the COMPONENTS section is read, because nets can carry the same names. The
# fakeram GDS is empty, so the macros are drawn from their LEF size.
macros = []
marks = []
units = 1000
die = None
inside = False
with open(args.def_file) as definition:
    for line in definition:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = [int(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(corners[0], corners[1], corners[2], corners[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if not found:
                continue
            name, master, x, y, orientation = found.groups()
            wanted = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark)
            if master not in blocks and not wanted:
                continue
            if master not in sizes:
                fail(f"no LEF size for {master} of {name}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            (marks if wanted else macros).append(box)
if die is None:
    fail(f"no DIEAREA in {args.def_file}")
if args.mark and not marks:
    fail(f"no instance of {args.def_file} matches {' '.join(args.mark)}")

# LAYOUT
# The fill, decap and tap cells cover every free site, so they are removed before
# drawing, which leaves the placed logic visible.
view = lay.LayoutView(True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
dropped = 0
for instance in list(top.each_inst()):
    if any(fnmatch.fnmatchcase(instance.cell.name, pattern) for pattern in args.drop):
        instance.delete()
        dropped += 1

macro_layer = layout.layer(1001, 0)
for box in macros:
    top.shapes(macro_layer).insert(box)

# Each marked instance gets its box and a cross of 3 um, so that one cell still shows
# at this scale.
mark_layer = layout.layer(1000, 0)
for box in marks:
    centre = box.center()
    top.shapes(mark_layer).insert(db.DPath([db.DPoint(box.left - 0.3, box.bottom - 0.3),
                                            db.DPoint(box.right + 0.3, box.bottom - 0.3),
                                            db.DPoint(box.right + 0.3, box.top + 0.3),
                                            db.DPoint(box.left - 0.3, box.top + 0.3),
                                            db.DPoint(box.left - 0.3, box.bottom - 0.3)], 0.3))
    top.shapes(mark_layer).insert(db.DPath([db.DPoint(centre.x - 1.5, centre.y), db.DPoint(centre.x + 1.5, centre.y)], 0.4))
    top.shapes(mark_layer).insert(db.DPath([db.DPoint(centre.x, centre.y - 1.5), db.DPoint(centre.x, centre.y + 1.5)], 0.4))

# LAYERS
# Cells are filled from their boundary layer, SLVT cells a shade lighter, and the
# chosen routing layers go over them as thin lines.
def add_layer(layer, fill, frame, pattern, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add_layer(boundary, 0x30508a, 0x30508a, 0)
add_layer(slvt, 0x6a8fd0, 0x6a8fd0, 0)
for layer, colour in routing.items():
    add_layer(layer, colour, colour, 1)
add_layer(1001, 0x505050, 0xffffff, 0, 2)
add_layer(1000, 0xffff00, 0xffff00, 0, 2)
view.max_hier()

# PICTURE
height = round(args.width * die.height() / die.width())
view.save_image_with_options(args.output, args.width, height, 0, 0, 0, die, False)
print(f"layout_picture: {args.output}, {args.width} x {height} px, {len(macros)} macros, {dropped} fill cells "
      f"left out, routing layers drawn: {' '.join(args.show) or 'none'}, {len(marks)} instances marked")
