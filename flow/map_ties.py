#!/usr/bin/env python3
"""Map the metal-programmable tie boxes of the synthesized netlist to the kit's tie cells.

Synthesis keeps metal_tie_lo and metal_tie_hi (rtl/metal_id.sv) as boxes, so that the read mux of
METAL_ID keeps one input per bit. This script gives each box instance the kit cell of the same function
and pin name, and fails if the netlist holds no box, a box of another form, or a box module of its own.

    map_ties.py IN.v OUT.v
"""
import re
import sys

CELLS = {"metal_tie_lo": ("TIELOx1_ASAP7_75t_R", "L"), "metal_tie_hi": ("TIEHIx1_ASAP7_75t_R", "H")}
EXPECTED = 4  # bits of METAL_ID


def main(src, dst):
    text = open(src).read()
    for box in CELLS:
        if re.search(r"^\s*module\s+%s\b" % box, text, re.M):
            sys.exit(f"map_ties: {src} defines module {box}; it must stay a box")
    count = 0
    pattern = re.compile(r"^(\s*)(metal_tie_lo|metal_tie_hi)(\s+\S+\s*\(\s*\.(\w+)\s*\()", re.M)

    def mapped(match):
        nonlocal count
        cell, pin = CELLS[match.group(2)]
        if match.group(4) != pin:
            sys.exit(f"map_ties: {match.group(2)} has pin {match.group(4)}, not {pin}")
        count += 1
        return match.group(1) + cell + match.group(3)

    text = pattern.sub(mapped, text)
    left = re.findall(r"^\s*metal_tie_(?:lo|hi)\b.*$", text, re.M)
    if left:
        sys.exit(f"map_ties: unparsed instance of a tie box: {left[0].strip()}")
    if count != EXPECTED:
        sys.exit(f"map_ties: found {count} tie boxes in {src}, expected {EXPECTED}")
    open(dst, "w").write(text)
    print(f"map_ties: {count} tie boxes mapped to kit tie cells in {dst}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
