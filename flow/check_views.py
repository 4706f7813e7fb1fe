#!/usr/bin/env python3
"""Holds the block's abstract and timing views to its routed netlist.

  check_views.py --top NAME --netlist FINAL.v --lef NAME.lef --clock CLK.. --liberty CORNER=FILE..
                 [--sdc CORNER=FILE..]
                 [--match-lef OTHER.lef --def FINAL.def --match-def OTHER.def --macro MASTER..]

With --match-lef, the abstract's outline and pins (name, direction, layer and shapes) and the places of the
named macros in the DEF must equal the other revision's.

Prints VIEWS PASS, or a VIEWS FAIL line for each fault and exits 1.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class ViewError(Exception):
    pass


def read_text(path, what):
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        raise ViewError(f"{what}: no file {path}")
    return file.read_text()


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if high < low else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# netlist

def netlist_ports(path, top):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"netlist: no module {top} in {path}")
    header = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", module.group(2)):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ViewError(f"netlist: port declaration '{name}' not understood")
            declared.add(name)
            for bit in bits(name, int(high) if high else None, int(low) if low else None):
                ports[bit] = direction
    if set(header) != declared:
        raise ViewError(f"netlist: header and declarations of {top} differ: "
                        f"{sorted(set(header) ^ declared)[:5]}")
    if not ports:
        raise ViewError(f"netlist: module {top} has no ports")
    return ports


# abstract

LEF_BLOCKS = {"UNITS", "MACRO", "PIN", "PORT", "OBS", "PROPERTYDEFINITIONS"}
LEF_NAMED = {"MACRO", "PIN"}


def lef_statements(text):
    """Statements of a LEF file as (line, block path, words); a block opens and closes with END."""
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((number, word))
    stack = []
    statement = []
    ended = False
    index = 0
    while index < len(tokens):
        number, word = tokens[index]
        if ended:
            raise ViewError(f"abstract: line {number}: '{word}' after END LIBRARY")
        if not statement and word == "END":
            name = tokens[index + 1][1] if index + 1 < len(tokens) else None
            if name == "LIBRARY" and not stack:
                ended = True
                index += 2
                continue
            if not stack:
                raise ViewError(f"abstract: line {number}: END outside any block")
            kind, block_name = stack[-1]
            if kind not in ("PORT", "OBS"):
                expected = block_name or kind
                if name != expected:
                    raise ViewError(f"abstract: line {number}: END {name} closes {kind} {expected}")
                index += 2
            else:
                index += 1
            stack.pop()
            continue
        if not statement and word in LEF_BLOCKS and not (stack and stack[-1][0] in ("PORT", "OBS")):
            if word in LEF_NAMED:
                if index + 1 >= len(tokens) or tokens[index + 1][0] != number:
                    raise ViewError(f"abstract: line {number}: {word} without a name")
                name = tokens[index + 1][1]
                yield number, list(stack), [word, name]
                stack.append((word, name))
                index += 2
            else:
                yield number, list(stack), [word]
                stack.append((word, None))
                index += 1
            continue
        if word == ";":
            if not statement:
                raise ViewError(f"abstract: line {number}: empty statement")
            yield statement[0][0], list(stack), [item for _, item in statement]
            statement = []
        else:
            statement.append((number, word))
        index += 1
    if statement:
        raise ViewError(f"abstract: line {statement[0][0]}: statement without its ';'")
    if stack:
        raise ViewError(f"abstract: {stack[-1][0]} {stack[-1][1] or ''} is never closed")
    if not ended:
        raise ViewError("abstract: no END LIBRARY, the file is cut short")


def read_abstract(path, top):
    macros = {}
    for number, stack, words in lef_statements(read_text(path, "abstract")):
        kinds = [kind for kind, _ in stack]
        if words[0] == "MACRO" and not stack:
            macros[words[1]] = {"pins": {}, "size": None, "class": None}
            continue
        if not kinds or kinds[0] != "MACRO":
            continue
        macro = macros[stack[0][1]]
        if kinds == ["MACRO"]:
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"abstract: line {number}: SIZE not understood")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                macro["pins"][words[1]] = {"direction": None, "use": "SIGNAL", "layers": set(), "shapes": 0,
                                           "geometry": [], "layer": None}
        elif kinds[:2] == ["MACRO", "PIN"]:
            pin = macro["pins"][stack[1][1]]
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and kinds[-1] == "PORT":
                pin["layers"].add(words[1])
                pin["layer"] = words[1]
            elif words[0] in ("RECT", "POLYGON") and kinds[-1] == "PORT":
                if pin["layer"] is None:
                    raise ViewError(f"abstract: line {number}: pin {stack[1][1]} has a shape before any LAYER")
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                try:
                    corners = tuple(round(float(value), 4) for value in values)
                except ValueError:
                    raise ViewError(f"abstract: line {number}: {words[0]} not understood") from None
                pin["shapes"] += 1
                pin["geometry"].append((pin["layer"], words[0], corners))
    if top not in macros:
        raise ViewError(f"abstract: no MACRO {top} in {path}")
    return macros[top]


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\[ \t]*\r?\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)
PUNCTUATION = "punctuation"


def liberty_tokens(text, what):
    """(line, text, kind) of every token; comments, blanks and line continuations dropped."""
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise ViewError(f"{what}: line {line}: cannot read '{text[position:position + 20].strip()}'")
        _, string, mark, word = found.groups()
        if string is not None:
            tokens.append((line, string[1:-1], "string"))
        elif mark is not None:
            tokens.append((line, mark, PUNCTUATION))
        elif word is not None:
            tokens.append((line, word, "word"))
        line += found.group(0).count("\n")
        position = found.end()
    return tokens


def liberty_groups(text, what):
    """Parse Liberty text into nested groups: {"kind", "args", "attrs", "groups", "line"}."""
    tokens = liberty_tokens(text, what)
    root = {"kind": None, "args": [], "attrs": {}, "groups": [], "line": 0}
    stack = [root]

    def mark(position, wanted=None):
        if position >= len(tokens) or tokens[position][2] != PUNCTUATION:
            return False
        return wanted is None or tokens[position][1] == wanted

    def expect(position, wanted):
        if position >= len(tokens):
            raise ViewError(f"{what}: the file ends where '{wanted}' should follow")
        if not mark(position, wanted):
            raise ViewError(f"{what}: line {tokens[position][0]}: '{tokens[position][1]}' where '{wanted}' should be")

    index = 0
    while index < len(tokens):
        line, word, _ = tokens[index]
        if mark(index, "}"):
            if len(stack) == 1:
                raise ViewError(f"{what}: line {line}: '}}' closes no group")
            stack.pop()
            index += 1
            if mark(index, ";"):
                index += 1
            continue
        if mark(index):
            raise ViewError(f"{what}: line {line}: '{word}' where a name should be")
        if mark(index + 1, ":"):
            if index + 2 >= len(tokens) or mark(index + 2):
                raise ViewError(f"{what}: line {line}: attribute {word} has no value")
            expect(index + 3, ";")
            stack[-1]["attrs"].setdefault(word, []).append(tokens[index + 2][1])
            index += 4
        elif mark(index + 1, "("):
            args = []
            position = index + 2
            while position < len(tokens) and not mark(position, ")"):
                if mark(position) and not mark(position, ","):
                    raise ViewError(f"{what}: line {tokens[position][0]}: '{tokens[position][1]}' inside the "
                                    f"arguments of {word}")
                if not mark(position):
                    args.append(tokens[position][1])
                position += 1
            expect(position, ")")
            position += 1
            if mark(position, "{"):
                group = {"kind": word, "args": args, "attrs": {}, "groups": [], "line": line}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = position + 1
            else:
                expect(position, ";")
                stack[-1]["attrs"].setdefault(word, []).append(args)
                index = position + 1
        else:
            following = tokens[index + 1][1] if index + 1 < len(tokens) else "the end of the file"
            raise ViewError(f"{what}: line {line}: '{word}' is followed by '{following}', not ':' or '('")
    if len(stack) != 1:
        raise ViewError(f"{what}: group {stack[-1]['kind']} of line {stack[-1]['line']} is never closed")
    return root


def attribute(group, name, default=None):
    values = group["attrs"].get(name)
    return values[-1] if values else default


def read_timing_model(path, top, what):
    root = liberty_groups(read_text(path, what), what)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1 or len(root["groups"]) != 1:
        raise ViewError(f"{what}: {len(libraries)} library groups at the top of the file, not one")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["args"] for cell in cells] != [[top]]:
        raise ViewError(f"{what}: cells {[cell['args'] for cell in cells]}, not one cell {top}")
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            high, low = attribute(group, "bit_from"), attribute(group, "bit_to")
            if high is None or low is None:
                raise ViewError(f"{what}: line {group['line']}: type {group['args']} without its bit range")
            types[group["args"][0]] = (int(high), int(low))

    pins = {}

    def add_pin(group, bus_bits=None):
        name = group["args"][0] if group["args"] else None
        if name is None or len(group["args"]) != 1:
            raise ViewError(f"{what}: line {group['line']}: pin group with arguments {group['args']}")
        if bus_bits is not None and name not in bus_bits:
            raise ViewError(f"{what}: line {group['line']}: pin {name} lies outside its bus")
        if name in pins:
            raise ViewError(f"{what}: line {group['line']}: pin {name} given twice")
        arcs = [timing for timing in group["groups"] if timing["kind"] == "timing"]
        pins[name] = {
            "direction": attribute(group, "direction"),
            "clock": attribute(group, "clock") == "true",
            "arcs": [(attribute(timing, "related_pin"), attribute(timing, "timing_type", "combinational"))
                     for timing in arcs],
        }

    cell = cells[0]
    for group in cell["groups"]:
        if group["kind"] == "pin":
            add_pin(group)
        elif group["kind"] == "bus":
            bus_type = attribute(group, "bus_type")
            if bus_type not in types:
                raise ViewError(f"{what}: line {group['line']}: bus {group['args']} has no type")
            members = set(bits(group["args"][0], *types[bus_type]))
            inner = [pin for pin in group["groups"] if pin["kind"] == "pin"]
            for pin in inner:
                add_pin(pin, members)
                if pins[pin["args"][0]]["direction"] is None:
                    pins[pin["args"][0]]["direction"] = attribute(group, "direction")
            missing = members - {pin["args"][0] for pin in inner}
            if missing:
                raise ViewError(f"{what}: bus {group['args'][0]} lacks the pins {sorted(missing)[:5]}")
    operating = {name: attribute(library, name) for name in ("nom_voltage", "nom_temperature")}
    return pins, operating


# placed design

def read_macro_places(path, masters):
    """{instance: (master, status, x, y, orientation)} of the instances of the given masters in a DEF."""
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        raise ViewError(f"layout: no file {path}")
    units = None
    section = None
    with file.open() as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = []
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section is not None:
                section.append(line)
    if section is None:
        raise ViewError(f"layout: no COMPONENTS in {path}")
    if not units:
        raise ViewError(f"layout: no UNITS DISTANCE MICRONS in {path}")
    places = {}
    for statement in " ".join(section).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ViewError(f"layout: component '{statement.strip()[:60]}' not understood in {path}")
        name, master = words[1], words[2]
        if master not in masters:
            continue
        found = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not found:
            raise ViewError(f"layout: macro {name} has no place in {path}")
        status, x, y, orientation = found.groups()
        places[name] = (master, status, int(x) / units, int(y) / units, orientation)
    return places


# checks

def compare(what, found, ports):
    faults = []
    for name in sorted(set(ports) - set(found)):
        faults.append(f"{what}: netlist port {name} has no pin")
    for name in sorted(set(found) - set(ports)):
        faults.append(f"{what}: pin {name} is no port of the netlist")
    for name in sorted(set(found) & set(ports)):
        if found[name] != ports[name]:
            faults.append(f"{what}: pin {name} is {found[name]}, the netlist port {ports[name]}")
    return faults


def check_abstract(path, top, ports):
    macro = read_abstract(path, top)
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    faults = compare("abstract", {name: pin["direction"] for name, pin in signals.items()}, ports)
    if macro["class"] != "BLOCK":
        faults.append(f"abstract: class {macro['class']}, not BLOCK")
    if not macro["size"] or min(macro["size"]) <= 0:
        faults.append("abstract: no outline size")
    for use in ("POWER", "GROUND"):
        if use not in supplies.values():
            faults.append(f"abstract: no {use.lower()} pin")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            faults.append(f"abstract: pin {name} has no shape")
    layers = Counter(layer for pin in signals.values() for layer in pin["layers"])
    width, height = macro["size"] or (0, 0)
    print(f"VIEWS abstract {path}: {width} x {height} um, {len(signals)} signal pins "
          f"({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}), "
          f"supplies {', '.join(f'{name} {use.lower()}' for name, use in sorted(supplies.items()))}")
    return faults


def check_timing_model(corner, path, top, ports, clocks):
    what = f"{corner} Liberty"
    pins, operating = read_timing_model(path, top, what)
    faults = compare(what, {name: pin["direction"] for name, pin in pins.items()}, ports)
    marked = sorted(name for name, pin in pins.items() if pin["clock"])
    if marked != sorted(clocks):
        faults.append(f"{what}: clock pins {marked}, expected {sorted(clocks)}")
    kinds = Counter(kind for pin in pins.values() for _, kind in pin["arcs"])
    for clock in clocks:
        related = Counter(kind for pin in pins.values() for source, kind in pin["arcs"] if source == clock)
        checks = sum(count for kind, count in related.items() if kind.startswith(("setup_", "hold_")))
        edges = sum(count for kind, count in related.items() if kind.endswith("_edge"))
        tree = sum(1 for source, kind in pins.get(clock, {"arcs": []})["arcs"] if kind.endswith("clock_tree_path"))
        print(f"VIEWS {corner} {clock}: {checks} setup and hold arcs to it, {edges} arcs from it, "
              f"{tree} clock tree paths")
        if not checks:
            faults.append(f"{what}: no setup or hold arc to {clock}")
        if not edges:
            faults.append(f"{what}: no arc from {clock} to an output")
    sources = {source for pin in pins.values() for source, _ in pin["arcs"]}
    bare = [name for name, pin in pins.items() if not pin["arcs"] and name not in sources]
    print(f"VIEWS {corner} {path}: {len(pins)} pins ({len(bare)} without an arc), "
          f"{sum(kinds.values())} timing groups "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
          f"{operating['nom_voltage']} V, {operating['nom_temperature']} C")
    return faults, set(pins)


def check_constraints(corner, path):
    text = read_text(path, f"{corner} constraints")
    faults = []
    if "create_clock" not in text:
        faults.append(f"{corner} constraints: no clock in {path}")
    if re.search(r"^\s*set_driving_cell\b", text, re.M):
        faults.append(f"{corner} constraints: {path} drives the ports with a cell, which the model would count "
                      f"into every arc")
    return faults


def shapes_text(pin):
    return ", ".join(f"{layer} {kind} {' '.join(f'{value:g}' for value in corners)}"
                     for layer, kind, corners in sorted(pin["geometry"]))


def check_revisions(lef, other_lef, layout, other_layout, top, masters):
    faults = []
    own, other = read_abstract(lef, top), read_abstract(other_lef, top)
    if own["size"] != other["size"]:
        faults.append(f"match: outline {own['size']} here, {other['size']} in {other_lef}")
    for name in sorted(set(own["pins"]) - set(other["pins"])):
        faults.append(f"match: pin {name} is not in {other_lef}")
    for name in sorted(set(other["pins"]) - set(own["pins"])):
        faults.append(f"match: pin {name} of {other_lef} is missing here")
    for name in sorted(set(own["pins"]) & set(other["pins"])):
        pin, reference = own["pins"][name], other["pins"][name]
        if (pin["direction"], pin["use"]) != (reference["direction"], reference["use"]):
            faults.append(f"match: pin {name} is {pin['direction']} {pin['use']}, "
                          f"{reference['direction']} {reference['use']} in {other_lef}")
        elif sorted(pin["geometry"]) != sorted(reference["geometry"]):
            faults.append(f"match: pin {name} lies at {shapes_text(pin)}, in {other_lef} at {shapes_text(reference)}")

    places, other_places = read_macro_places(layout, masters), read_macro_places(other_layout, masters)
    if not places:
        faults.append(f"match: no instance of {', '.join(masters)} in {layout}")
    for name in sorted(set(places) - set(other_places)):
        faults.append(f"match: macro {name} is not in {other_layout}")
    for name in sorted(set(other_places) - set(places)):
        faults.append(f"match: macro {name} of {other_layout} is missing here")
    for name in sorted(set(places) & set(other_places)):
        if places[name] != other_places[name]:
            faults.append(f"match: macro {name} is {' '.join(map(str, places[name]))}, "
                          f"in {other_layout} {' '.join(map(str, other_places[name]))}")
    shapes = sum(pin["shapes"] for pin in own["pins"].values())
    print(f"VIEWS match {other_lef} and {other_layout}: outline {own['size'][0]} x {own['size'][1]} um, "
          f"{len(own['pins'])} pins with {shapes} shapes, {len(places)} macros compared")
    return faults


def pairs(values, option):
    found = {}
    for value in values:
        corner, separator, path = value.partition("=")
        if not separator or not corner or not path:
            sys.exit(f"check_views: {option} wants CORNER=FILE, not {value}")
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--match-lef")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--match-def")
    parser.add_argument("--macro", action="append", default=[])
    options = parser.parse_args()
    matching = [options.match_lef, options.layout, options.match_def, options.macro]
    if any(matching) and not all(matching):
        sys.exit("check_views: --match-lef, --def, --match-def and --macro go together")
    models = pairs(options.liberty, "--liberty")
    constraints = pairs(options.sdc, "--sdc")

    faults = []
    try:
        ports = netlist_ports(options.netlist, options.top)
        print(f"VIEWS netlist {options.netlist}: {len(ports)} port bits")
        faults += check_abstract(options.lef, options.top, ports)
        pin_sets = {}
        for corner, path in models.items():
            corner_faults, pin_sets[corner] = check_timing_model(corner, path, options.top, ports, options.clock)
            faults += corner_faults
        if len({frozenset(pins) for pins in pin_sets.values()}) > 1:
            faults.append(f"Liberty: the corners {sorted(pin_sets)} differ in their pins")
        for corner, path in constraints.items():
            faults += check_constraints(corner, path)
        if options.match_lef:
            faults += check_revisions(options.lef, options.match_lef, options.layout, options.match_def,
                                      options.top, options.macro)
    except ViewError as error:
        faults.append(str(error))
    except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        faults.append(f"check stopped: {type(error).__name__}: {error}")

    for fault in faults[:40]:
        print(f"VIEWS FAIL {fault}")
    if len(faults) > 40:
        print(f"VIEWS FAIL and {len(faults) - 40} more faults")
    if faults:
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
