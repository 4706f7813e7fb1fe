#!/usr/bin/env python3
"""Writes faulty copies of a placed DEF for flow/check_floorplan.py, which must fail on each.

  floorplan_mutations.py PLACED.def OUTDIR

turned_bank.def   one bank of the north tier unmirrored, so its pins face the back of its neighbour
moved_pin.def     oe_in[0] moved from the west edge to the north edge
untied_spare.def  input A of the spare NAND2 spare_c0_nand2x1_0 taken off its tie-low net
"""

import re
import sys
from pathlib import Path


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()

    turned, count = re.subn(r"(- u_bank_g0_k0\S* fakeram_256x128 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \)) FN",
                            r"\1 N", text, count=1)
    if count != 1:
        sys.exit("floorplan_mutations: bank u_bank_g0_k0 in orientation FN not found")
    (out / "turned_bank.def").write_text(turned)

    pin = re.search(r"(- oe_in\[0\] \+ NET .*?\+ LAYER )M6( \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*\+ FIXED \()"
                    r" (-?\d+) (-?\d+) \)", text, re.S)
    if not pin:
        sys.exit("floorplan_mutations: pin oe_in[0] not found")
    die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)", text)
    moved = (text[:pin.start()] + pin.group(1) + "M5" + pin.group(2) +
             f" {int(die.group(1)) // 3} {int(die.group(2)) - 200} )" + text[pin.end():])
    (out / "moved_pin.def").write_text(moved)

    untied, count = re.subn(r"( \( spare_c0_tie0 L \)[^;]*?) \( spare_c0_nand2x1_0 A \)", r"\1", text, count=1)
    if count != 1:
        sys.exit("floorplan_mutations: spare_c0_nand2x1_0 A on spare_c0_tie0_net not found")
    (out / "untied_spare.def").write_text(untied)
    print(f"floorplan_mutations: wrote {out}/turned_bank.def, moved_pin.def and untied_spare.def")


if __name__ == "__main__":
    main()
