import re
import sys

# The timer writes the timing groups of an output in the order in which it found the
# clocks of its paths, and that order changed between two builds (the clk and clk_reg
# clock-to-output arcs of m_axi_arvalid at FF). Within each pin, the groups are put in
# the order of their related pin. Groups of one related pin keep the writer's order of
# timing types (hold before setup, min before max), which is fixed, and two groups of
# one pin with the same related pin and timing type stop the script.

path = sys.argv[1]
lines = open(path).read().split("\n")


def block_end(start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"views_sort: unbalanced braces from line {start + 1} of {path}")


def key(block):
    text = "\n".join(block)
    related = re.search(r'related_pin : "([^"]*)"', text)
    kind = re.search(r"timing_type : (\w+)", text)
    if not kind:
        sys.exit(f"views_sort: a timing group of {path} has no timing type")
    return related.group(1) if related else "", kind.group(1)


def related(block):
    return key(block)[0]


output = []
index = 0
groups = 0
while index < len(lines):
    if not lines[index].strip().startswith("timing() {"):
        output.append(lines[index])
        index += 1
        continue
    blocks = []
    while index < len(lines) and lines[index].strip().startswith("timing() {"):
        end = block_end(index)
        blocks.append(lines[index:end + 1])
        index = end + 1
    groups += len(blocks)
    keys = [key(block) for block in blocks]
    if len(set(keys)) < len(keys):
        sys.exit(f"views_sort: two timing groups of one pin near line {index} of {path} have the same "
                 f"related pin and timing type")
    for block in sorted(blocks, key=related):
        output.append("\n".join(block))

open(path, "w").write("\n".join(output))
print(f"views_sort: {groups} timing groups of {path} in order")
