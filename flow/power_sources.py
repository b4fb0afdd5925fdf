import os
import sys

from openroad import Design, Tech

# BUMP ARRAY
# Each rail has its own square lattice of bumps. The VSS lattice sits half a pitch
# off the VDD lattice in both directions, so the two rails form a staggered array.
BUMP_PITCH = float(os.environ.get("BUMP_PITCH", "43.2"))
LAYER = "M9"

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = os.environ.get(
    "POWER_ODB", os.path.join(root, "build/flow/results/asap7/hmb_engine/base/2_floorplan.odb"))
if not os.path.exists(database):
    sys.exit(f"power_sources: no database {database}; run the floorplan first")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_bottom = core.yMin() / units
core_top = core.yMax() / units


def straps(net_name, layer):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            found.append((box.xMin() / units, box.xMax() / units,
                          box.yMin() / units, box.yMax() / units))
    if not found:
        sys.exit(f"power_sources: {net_name} has no {layer} straps in {database}")
    return sorted(found)


def nearest_column(strap_list, x):
    return min(strap_list, key=lambda strap: abs((strap[0] + strap[1]) / 2 - x))


def nearest_row(strap_list, y):
    return min(strap_list, key=lambda strap: abs((strap[2] + strap[3]) / 2 - y))


# FEED POINTS
# A bump lands on the crossing of its rail's M9 and M8 straps nearest to it, in the
# middle of the via array. The solver's mesh joins a stretch of M9 between crossings
# only to the crossing above it, so a point just north of a crossing fed through
# about 1 ohm of M9, and VSS dropped three times as much as VDD on average. A bump
# whose crossing does not exist feeds nothing and is dropped.
vdd_straps = straps("VDD", LAYER)
first_x = (vdd_straps[0][0] + vdd_straps[0][1]) / 2
first_y = core_bottom + BUMP_PITCH / 4
lattice = {"VDD": (first_x, first_y),
           "VSS": (first_x + BUMP_PITCH / 2, first_y + BUMP_PITCH / 2)}

lines = ["# FEED POINTS",
         f"# Written by flow/power_sources.py from {os.path.basename(database)}, for bumps at",
         f"# {BUMP_PITCH:g} um per rail. Run it again after a change to the outline or the grid.",
         "[power.sources]"]
for net_name, (origin_x, origin_y) in lattice.items():
    columns = straps(net_name, LAYER)
    rows = straps(net_name, "M8")
    right = max(strap[1] for strap in columns)
    points = []
    x = origin_x
    while x <= right + BUMP_PITCH / 4:
        column = nearest_column(columns, x)
        point_x = (column[0] + column[1]) / 2
        y = origin_y
        while y < core_top:
            row = nearest_row(rows, y)
            point_y = (row[2] + row[3]) / 2
            if column[2] <= point_y <= column[3] and row[0] <= point_x <= row[1]:
                points.append((round(point_x, 3), round(point_y, 3)))
            y += BUMP_PITCH
        x += BUMP_PITCH
    points = sorted(set(points))
    lines.append(f"{net_name} = [")
    lines.extend(f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points)
    lines.append("]")
    print(f"power_sources: {net_name} has {len(points)} feed points")

# CONFIGURATION
# The feed points close the sign-off configuration, which keeps everything above
# its own marker line.
configuration = os.environ.get("POWER_CONFIG", os.path.join(root, "signoff/hmb_engine.common.toml"))
with open(configuration) as handle:
    text = handle.read()
marker = text.find("# FEED POINTS")
if marker < 0:
    sys.exit(f"power_sources: no '# FEED POINTS' line in {configuration}")
with open(configuration, "w") as handle:
    handle.write(text[:marker] + "\n".join(lines) + "\n")
print(f"power_sources: wrote {configuration}")
