"""Joins the clock gates that the tree step copied back to the gate that synthesis wrote.

The tree step copies a clock gate for each group of its registers (flow/clock_gate_split.tcl names a copy
GATE_split_N), and eqcheck pairs no register behind a copy. A copy is joined to its gate only when its clock,
enable and test enable are shown equal to the gate's: each pair of inputs is traced back to the same ports and
register, latch, gate and macro outputs, and the two cones are compared on every value of those sources. A copy
whose cones reach more sources than that can enumerate stays, and the proof then pairs its registers as it can.
"""

import gzip
import re

MOST_SOURCES = 20


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.gate = {}  # role (clock, enable, test, output) of the pins of an integrated clock gate


def read_liberty(paths, wanted):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    attribute = re.compile(r'^\s*(direction|function|clock_gate_(?:clock|enable|test|out)_pin)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                if depth == 1:
                    match = cell_pattern.match(line)
                    if match and match.group(1) in wanted:
                        cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                elif depth == 2 and cell is not None:
                    match = pin_pattern.match(line)
                    if match:
                        pin = match.group(1)
                elif depth == 3 and pin is not None:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif value == "true":
                            cell.gate[key.split("_")[2]] = pin
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


# a Liberty function as Python over bit vectors of all values of the sources
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(text):
    tokens = [(name, symbol) for name, symbol in TOKEN.findall(text) if name or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, symbol = take()
        if symbol == "!":
            return f"(mask & ~{primary()})"
        if symbol == "(":
            inner = disjunction()
            if take()[1] != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif name in ("0", "1"):
            result = "0" if name == "0" else "mask"
        elif name:
            result = f"v[{name!r}]"
        else:
            raise ValueError(f"unread function {text}")
        while peek()[1] == "'":
            take()
            result = f"(mask & ~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek()[1] in ("*", "&") or (peek()[0] or peek()[1] in ("!", "(")):
            if peek()[1] in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek()[1] == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    body = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    names = set(re.findall(r"v\['(\w+)'\]", body))
    return eval(f"lambda v, mask: {body}"), names


def plain(name):
    return name.strip().removeprefix("\\")


# an escaped name ends at a space
def net_name(net):
    return net + " " if net.startswith("\\") else net


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def join_gate_copies(text, top, libraries, synthesized, log):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    body = text[start.end():end.start()]

    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name)] = (cell, dict(CONNECTION.findall(pins)), match.span())
    cells = read_liberty(libraries, {cell for cell, _, _ in instances.values()})

    # the driver of each net, and the cells whose output is a function of their inputs alone
    drivers = {}
    functions = {}
    for name, (cell, pins, _) in instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            if net and library is not None and library.directions.get(pin) == "output":
                drivers[net] = (name, pin)
    for cell in cells.values():
        inputs = {pin for pin, direction in cell.directions.items() if direction == "input"}
        for pin, text_function in cell.functions.items():
            if cell.directions.get(pin) != "output":
                continue
            function, names = compile_function(text_function)
            if names <= inputs:
                functions[(cell.name, pin)] = (function, sorted(names))

    alias = {}

    def source(net):
        return alias.get(net, net)

    # the cone of nets to sources, or to nets that count as sources
    def cone_of(roots, cut=frozenset()):
        found = {}
        stack = list(roots)
        while stack:
            net = source(stack.pop())
            if net in found:
                continue
            driver = drivers.get(net)
            key = (instances[driver[0]][0], driver[1]) if driver else None
            if key not in functions or net in cut:
                found[net] = None
                continue
            found[net] = driver
            function, names = functions[key]
            stack.extend(instances[driver[0]][1].get(name, "") for name in names)
        return found

    # The nets that both cones hold are cut and count as sources, so a buffered or restructured copy of an
    # enable is compared on few values.
    def same(first, second):
        first, second = source(first), source(second)
        if first == second:
            return True
        cut = frozenset(cone_of([first])) & frozenset(cone_of([second]))
        cone = cone_of([first, second], cut)
        leaves = [net for net, driver in cone.items() if driver is None]
        if len(leaves) > MOST_SOURCES:
            return False
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        values = {}
        # source i reads 0 for 2^i values, then 1 for 2^i, and so on
        for index, net in enumerate(leaves):
            run = 1 << index
            pattern = ((1 << run) - 1) << run
            length = 2 * run
            while length < width:
                pattern |= pattern << length
                length *= 2
            values[net] = pattern

        def value(net):
            net = source(net)
            if net not in values:
                instance, pin = cone[net]
                function, names = functions[(instances[instance][0], pin)]
                pins = instances[instance][1]
                values[net] = function({name: value(pins.get(name, "")) for name in names}, mask)
            return values[net]

        return value(first) == value(second)

    gates = {name: entry for name, entry in instances.items() if entry[0] in cells and cells[entry[0]].gate}
    copies = sorted(name for name in gates if name not in synthesized)
    joined = []
    changed = True
    while changed:
        changed = False
        for name in list(copies):
            match = re.fullmatch(r"(.*)_split_\d+", name)
            original = match.group(1) if match else None
            if original not in gates or original not in synthesized or gates[original][0] != gates[name][0]:
                continue
            roles = cells[gates[name][0]].gate
            copy_pins, gate_pins = gates[name][1], gates[original][1]
            if all(same(copy_pins.get(roles[role], ""), gate_pins.get(roles[role], ""))
                   for role in ("clock", "enable", "test") if role in roles):
                alias[copy_pins[roles["out"]]] = gate_pins[roles["out"]]
                copies.remove(name)
                joined.append(name)
                changed = True
    kept = copies

    # the copy goes, and its loads take the gate's output
    spans = sorted(gates[name][2] for name in joined)
    pieces = []
    last = 0
    for begin, finish in spans:
        pieces.append(body[last:begin])
        last = finish
    pieces.append(body[last:])
    body = "".join(pieces)
    if alias:
        pattern = re.compile(r"(\.\w+\s*\(\s*)(" + "|".join(re.escape(net) for net in sorted(alias, key=len, reverse=True))
                             + r")(\s*\))")
        body = pattern.sub(lambda match: match.group(1) + net_name(source(match.group(2))) + match.group(3), body)
    log(f"{len(joined)} clock gate copies joined to their gates, {len(kept)} kept"
        + (f" (first {kept[0]})" if kept else ""))
    return text[:start.end()] + body + text[end.start():]
