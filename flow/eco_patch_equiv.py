import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
from eco_patch import Library, cec, note, read_database, read_liberty, read_netlist, setting  # noqa: E402


def fail(message):
    sys.exit(f"ECO EQUIV FAIL: {message}")


eco_patch.fail = fail

# A layout against its synthesized netlist, with every register, macro and clock gate
# cut out and matched by name. ABC proves each register's next state, each macro
# input and each output port equal, or names the first that differs.
layout = setting("EQUIV_ODB")
netlist_file = setting("EQUIV_NETLIST")
work = Path(setting("EQUIV_WORK"))
for path in (layout, netlist_file):
    if not Path(path).is_file():
        fail(f"no {path}")
libraries = [path for path in setting("SLOW_LIB_FILES").split() if Path(path).is_file()]

database = odb.dbDatabase.create()
odb.read_db(database, layout)
if database.getChip() is None:
    fail(f"{layout} holds no design")
library = Library(read_liberty(libraries), database)
gate = read_database(database.getChip().getBlock(), library)
gold = read_netlist(netlist_file, library)
note(f"read {len(gate.cells)} cells of the layout and {len(gold.cells)} of the netlist")

output, example, points = cec(gold, gate, work, libraries, os.environ.get("YOSYS_EXE", "yosys"),
                              int(os.environ.get("EQUIV_SECONDS", "3600")))
if output == "":
    fail(f"ABC reached no verdict within its time, see {work / 'cec.log'}")
if output is not None:
    fail(f"ABC finds {output} different, see {work / 'cec.log'}")
print(f"ECO EQUIV PASS: {points} points proven equal by ABC cec")
