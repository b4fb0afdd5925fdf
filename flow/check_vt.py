import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

SLVT_LIMIT = 25.0                # percent of standard cells
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Taps, fill and decaps carry no logic, and macros have no Vt, so none of them counts.
COUNTED = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        sys.exit(f"check_vt: cannot read database '{args.odb}'")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_vt: {args.odb} holds no design")
    block = chip.getBlock()

    # COUNT BY MASTER SUFFIX
    mix = Counter()
    skipped = Counter()
    unknown = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in PHYSICAL:
            skipped[kind] += 1
            continue
        match = re.fullmatch(r".+_ASAP7_75t_(SL|L|R)", master.getName())
        if kind not in COUNTED or match is None:
            unknown[f"{master.getName()} ({kind})"] += 1
            continue
        mix[FLAVOURS[match.group(1)]] += 1

    total = sum(mix.values())
    lines = [f"database {args.odb}", "",
             f"{'Vt':<6}{'cells':>8}{'share':>9}"]
    for flavour in FLAVOURS.values():
        share = 100.0 * mix[flavour] / total if total else 0.0
        lines.append(f"{flavour:<6}{mix[flavour]:>8}{share:>8.1f}%")
    lines.append(f"{'total':<6}{total:>8}")
    lines.append("")
    lines.append("not counted: " + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))

    # VERDICT
    failures = []
    if not total:
        failures.append("no standard cells found")
    for name, count in sorted(unknown.items()):
        failures.append(f"{count} cells of {name} have no known Vt")
    slvt = 100.0 * mix["SLVT"] / total if total else 0.0
    if slvt > SLVT_LIMIT:
        failures.append(f"SLVT share {slvt:.1f}% is over {SLVT_LIMIT:.0f}%")
    lines += [f"VT FAIL: {message}" for message in failures]
    lines.append("VT FAIL" if failures else f"VT PASS: SLVT {slvt:.1f}% of {total} cells, limit {SLVT_LIMIT:.0f}%")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
