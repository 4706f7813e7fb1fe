#!/usr/bin/env python3
"""Holds the macros and supply pins of a layout exactly where another layout has them.

  check_macro_match.py --start BASE.def --final TRAILER.def --lef MACRO.lef [--lef ...]

Every macro (a LEF master of CLASS BLOCK) keeps its name, master, location and orientation, and every supply
pin its layers, shapes and placement. Sign-off's frozen check compares the signal pins and the outline.
"""

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

SHOWN = 10


def block_masters(paths):
    masters = set()
    for path in paths:
        text = Path(path).read_text()
        found = {name for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
                 if re.search(r"^\s*CLASS BLOCK\b", body, re.M)}
        if not found:
            raise ValueError(f"{path} holds no macro of CLASS BLOCK")
        masters |= found
    return masters


def statements(lines, section):
    """The statements of one DEF section, each joined onto one line."""
    inside = False
    pending = []
    for line in lines:
        if not inside:
            inside = re.match(rf"{section} \d+ ;", line) is not None
            continue
        if line.startswith(f"END {section}"):
            return
        pending.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []
    raise ValueError(f"no complete {section} section")


class Layout:
    def __init__(self, path, masters):
        with open(path) as handle:
            lines = iter(handle)
            units = None
            for line in lines:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                    break
            if units is None:
                raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
            self.macros = {}
            for text in statements(lines, "COMPONENTS"):
                found = re.match(r"- (\S+) (\S+)", text)
                if not found:
                    raise ValueError(f"{path}: unread component statement '{text[:80]}'")
                name, master = found.groups()
                if master not in masters:
                    continue
                place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                location = (Fraction(int(place.group(2)), units), Fraction(int(place.group(3)), units)) \
                    if place else None
                self.macros[name] = (master, location, place.group(4) if place else "unplaced")
            self.supply_pins = {}
            for text in statements(lines, "PINS"):
                found = re.match(r"- (\S+) ", text)
                if not found:
                    raise ValueError(f"{path}: unread pin statement '{text[:80]}'")
                if not re.search(r"\+ USE (POWER|GROUND)\b", text):
                    continue
                numbers = re.sub(r"(?<=[\s(])-?\d+(?=[\s)])",
                                 lambda number: str(Fraction(int(number.group()), units)), text)
                self.supply_pins.setdefault(found.group(1), []).append(numbers)


def microns(location):
    return "unplaced" if location is None else f"({float(location[0]):g} {float(location[1]):g})"


def compare_macros(start, final):
    differences = []
    for name in sorted(start.macros.keys() | final.macros.keys()):
        if name not in final.macros:
            differences.append(f"macro {name} is missing")
            continue
        if name not in start.macros:
            differences.append(f"macro {name} is new")
            continue
        (master, location, orientation), (new_master, new_location, new_orientation) = \
            start.macros[name], final.macros[name]
        if new_master != master:
            differences.append(f"macro {name} is {new_master}, was {master}")
        if new_location != location:
            differences.append(f"macro {name} moved from {microns(location)} to {microns(new_location)} um")
        if new_orientation != orientation:
            differences.append(f"macro {name} turned from {orientation} to {new_orientation}")
    return differences


def compare_supply_pins(start, final):
    differences = []
    for name in sorted(start.supply_pins.keys() | final.supply_pins.keys()):
        if name not in final.supply_pins:
            differences.append(f"supply pin {name} is missing")
        elif name not in start.supply_pins:
            differences.append(f"supply pin {name} is new")
        elif sorted(start.supply_pins[name]) != sorted(final.supply_pins[name]):
            differences.append(f"supply pin {name} has other shapes or another placement")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="DEF whose places are kept")
    parser.add_argument("--final", required=True, help="DEF that must keep them")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros")
    args = parser.parse_args()

    try:
        masters = block_masters(args.lef)
        start = Layout(args.start, masters)
        final = Layout(args.final, masters)
    except (OSError, ValueError) as error:
        print(f"MATCH FAIL cannot read: {error}")
        return 1

    failed = False
    if not start.macros or not start.supply_pins:
        print(f"MATCH FAIL {args.start} holds {len(start.macros)} macros and {len(start.supply_pins)} supply pins")
        failed = True
    for kind, differences, count in (("macros", compare_macros(start, final), len(start.macros)),
                                     ("supply pins", compare_supply_pins(start, final), len(start.supply_pins))):
        for line in differences[:SHOWN]:
            print(f"MATCH {line}")
        print(f"MATCH {kind}: {count} in the start layout, {len(differences)} "
              f"difference{'' if len(differences) == 1 else 's'}")
        failed |= bool(differences)
    print("MATCH FAIL" if failed else "MATCH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
