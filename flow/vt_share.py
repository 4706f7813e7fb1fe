#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or a DEF; fails above the specification's 35%."""

import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.35
FLAVOURS = ("SL", "L", "R", "SRAM")


def count_flavours(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)
    counts = Counter()
    for master in masters:
        found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if found and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[found.group(1)] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST.v|LAYOUT.def")
    counts = count_flavours(sys.argv[1])
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 standard cell found in {sys.argv[1]}")
    share = counts["SL"] / total
    parts = "  ".join(f"{flavour}VT {counts[flavour]}" for flavour in FLAVOURS if counts[flavour])
    print(f"vt_share: {total} cells  {parts}  SLVT {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        print("vt_share: FAIL, SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
