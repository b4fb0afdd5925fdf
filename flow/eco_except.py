import argparse
import re

# The [frozen] exceptions of an ECO's sign-off configuration, from its patch report:
# a pattern for each group of new registers, then each cell that the patch removed.
parser = argparse.ArgumentParser()
parser.add_argument("report")
arguments = parser.parse_args()

lines = open(arguments.report).read().splitlines()
registers = sorted({re.sub(r"\\\[.*|\$_.*", "", line.split(": ", 1)[1])
                    for line in lines if line.startswith("new register: ")})
removed = [line.split(": ", 1)[1] for line in lines if line.startswith("removed: ")]
if not any(line.startswith("cells added") for line in lines):
    raise SystemExit(f"eco_except: {arguments.report} is not a patch report")

groups = [name for name in registers if not any(name != other and name.startswith(other) for other in registers)]
items = [f'"{name}*"' for name in groups] + [f'"{name}"' for name in sorted(removed, key=lambda name: (len(name), name))]
output, line = [], "except = ["
for item in items:
    if len(line) + len(item) + 2 > 88:
        output.append(line.rstrip())
        line = "          "
    line += item + ", "
output.append(line.rstrip().rstrip(",") + "]")
print("\n".join(output))
print(f"# {len(groups)} register groups and {len(removed)} removed cells")
