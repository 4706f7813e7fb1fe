#!/usr/bin/env python3
"""Writes a copy of a DEF with one macro moved, on which flow/check_macro_match.py must fail.

  macro_moved.py LAYOUT.def OUT.def INSTANCE DX_UM
"""

import re
import sys
from pathlib import Path


def main():
    source, out, instance, dx_um = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])
    text = source.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.compile(rf"(^\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))", re.M)

    def shift(found):
        return f"{found.group(1)}{int(found.group(2)) + round(dx_um * units)}{found.group(3)}"

    moved, count = place.subn(shift, text, count=1)
    if count != 1:
        sys.exit(f"macro_moved: no placed instance {instance} in {source}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(moved)
    print(f"macro_moved: {instance} moved by {dx_um} um in x, written to {out}")


if __name__ == "__main__":
    main()
