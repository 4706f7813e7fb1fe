#!/usr/bin/env python3
"""Holds a placed (or later) layout and the flow's settings to the floorplan and scan targets.

  check_floorplan.py --def PLACED.def --chains scan_chains.txt --netlist SYNTH.v [--revision trailer]
                     [--pending signoff/pending]

Checked: utilization of the usable rows, macro keep-outs, pin sides and layers, macro orientation toward the
channels and the inner side, the sixteen scan chains, the buffered scan enable, the routing layers, and the
spare cells: their share of the cell area, their reach over the logic, their tie-off, and the METAL_ID tie pairs.
A check with a key passes as a listed miss where the pending list has a row under that key, and a row under which
nothing fails is a failure.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW = Path(__file__).resolve().parent
ROOT = FLOW.parent
sys.path.insert(0, str(FLOW))
import floorplan  # noqa: E402
from pending import own_rows  # noqa: E402

LIMIT_UTILIZATION = 0.57
CHAINS = 16
CHAIN_CLOCKS = {**{index: "clk" for index in range(15)}, 15: "axi_clk"}
SYNCHRONIZER_FIRST = r"reset_sync\.first_stage"
SCAN_EN_MAX_FANOUT = 64
SIGNAL_LAYERS = ("M2", "M7")
SPARE_SHARE = (0.01, 0.02)
SPARE_REACH_UM = 30.0
METAL_ID_BITS = 4
METAL_ID_PAIR_UM = 5.0


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units)
                     for x, y, count, step in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
        for name, master, x, y, orientation in re.findall(
                r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
            self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orientation)
        self.unplaced = re.findall(r"^\s*- (\S+) \S+ ;", section, re.M)
        self.pins = {}
        section = text.split("\nPINS", 1)[1].split("END PINS")[0]
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = unescape(block.split()[0])
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\S+)", block)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units,
                                   int(place.group(2)) / self.units, use.group(1) if use else "SIGNAL")
        self.nets = {}
        self.net_layers = defaultdict(set)
        section = text.split("\nNETS", 1)[1].split("END NETS")[0]
        for block in section.split(";\n"):
            found = re.match(r"\s*- (\S+)", block)
            if not found:
                continue
            name = found.group(1)
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", block):
                self.net_layers[name].add(layer)
        self.net_of = {}
        for net, terms in self.nets.items():
            for instance, pin in terms:
                self.net_of[(unescape(instance), unescape(pin))] = net


def unescape(name):
    return name.replace("\\", "")


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = found.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters


def kit_masters():
    """The cells of the three flavours and the two macros, from the platform's LEFs."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    return read_lef_masters([platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] +
                            [platform / "fakeram_256x128.lef", platform / "fakeregfile_128x64.lef"])


class Checks:
    def __init__(self, pending):
        self.failures = []
        self.passed = 0
        self.pending = pending
        self.listed = set()

    def expect(self, condition, message, key=None):
        if condition:
            self.passed += 1
        elif key in self.pending:
            self.listed.add(key)
            self.passed += 1
            print(f"LISTED {message}, pending as {key}: {self.pending[key]}")
        else:
            self.failures.append(message)
            print(f"FAIL {message}")

    def unused_rows(self, prefix):
        for key in sorted(self.pending):
            if key.startswith(prefix) and key not in self.listed:
                self.failures.append(f"pending row {key} lists a check that passes")
                print(f"FAIL pending row {key} lists a check that passes")




def check_utilization(checks, layout, netlist, settings, revision):
    row_area = sum(width * floorplan.SITE[1] for _, _, width in layout.rows)
    areas = floorplan.read_cell_areas(liberty_files())
    instances = floorplan.read_instances(netlist)
    base_area, base_count = floorplan.standard_cell_area(instances, areas)
    if revision == "trailer":
        final_area = base_area
        base_area = final_area / settings["sizing"]["trailer_area_ratio"]
    else:
        final_area = base_area * settings["sizing"]["trailer_area_ratio"]
    base = base_area / row_area
    final = final_area / row_area
    print(f"utilization: rows {row_area:.0f} um2, base cells {base_area:.0f} um2 ({100 * base:.1f}%), "
          f"trailer {'cells' if revision == 'trailer' else 'estimate'} {final_area:.0f} um2 ({100 * final:.1f}%)")
    checks.expect(final <= LIMIT_UTILIZATION + 0.005,
                  f"trailer utilization {100 * final:.1f}% over {100 * LIMIT_UTILIZATION:.0f}%",
                  key="floorplan/trailer_utilization")
    checks.expect(base <= final, "base utilization above the trailer estimate")
    die = tuple(settings["die_um"])
    checks.expect(abs(layout.die[2] - die[0]) < 0.01 and abs(layout.die[3] - die[1]) < 0.01,
                  f"die {layout.die[2]} x {layout.die[3]} is not the frozen outline {die[0]} x {die[1]}")
    checks.expect(abs(layout.die[2] / layout.die[3] - 1.25) < 0.001,
                  f"die aspect {layout.die[2] / layout.die[3]:.4f}, not 1.25")
    return {"row_area_um2": row_area, "base_utilization": base, "final_utilization": final}


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, x, y, orientation) in layout.components.items():
        if masters.get(master, {}).get("class") == "BLOCK":
            width, height = masters[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orientation, (x, y, x + width, y + height))
    return boxes


def check_keepouts(checks, layout, masters, boxes, keepout):
    grown = [(b[0] - keepout + 1e-3, b[1] - keepout + 1e-3, b[2] + keepout - 1e-3,
              b[3] + keepout - 1e-3) for _, _, b in boxes.values()]
    intruders = []
    for name, (master, x, y, _) in layout.components.items():
        info = masters.get(master)
        if info is None or info["class"] == "BLOCK":
            continue
        width, height = info["size"]
        for box in grown:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                intruders.append(name)
                break
    checks.expect(not intruders, f"{len(intruders)} cells inside macro keep-outs, first {intruders[:3]}")
    rows_inside = [row for row in layout.rows for box in grown
                   if row[0] < box[2] and row[0] + row[2] > box[0] and row[1] < box[3] and
                   row[1] + floorplan.SITE[1] > box[1]]
    checks.expect(not rows_inside, f"{len(rows_inside)} rows reach into macro keep-outs")
    short = [row for row in layout.rows if row[2] < 14.0 - 1e-6]
    checks.expect(not short, f"{len(short)} rows shorter than 14 um, which get no tap")
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first][2], boxes[second][2]
            overlap = a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6
            checks.expect(not overlap, f"macros {first} and {second} overlap")


def pin_edge(master, orientation, box):
    """x of the edge that holds a fakeram or fakeregfile's pins, which stand on the master's left edge."""
    mirrored = orientation in ("FN", "S")
    return box[2] if mirrored else box[0]


def check_macros(checks, layout, boxes, settings):
    banks = {name: value for name, value in boxes.items() if value[0] == floorplan.BANK}
    regfiles = {name: value for name, value in boxes.items() if value[0] == floorplan.REGFILE}
    checks.expect(len(banks) == 16, f"{len(banks)} book banks, expected 16")
    checks.expect(len(regfiles) == 9, f"{len(regfiles)} register files, expected 9")
    core_x = (min(row[0] for row in layout.rows), max(row[0] + row[2] for row in layout.rows))
    middle_y = (layout.die[1] + layout.die[3]) / 2
    for name, (master, orientation, box) in banks.items():
        checks.expect(orientation in ("N", "FN"), f"bank {name} turned to {orientation}, not upright")
        facing_east = pin_edge(master, orientation, box) == box[2]
        tier = [other for other in banks.values() if abs(other[2][1] - box[1]) < 1e-3 and other[2] != box]
        if facing_east:
            across = [other for other in tier if other[2][0] >= box[2] - 1e-3]
            nearest = min(across, key=lambda other: other[2][0], default=None)
            ok = nearest is not None and pin_edge(*nearest) == nearest[2][0]
            gap = nearest[2][0] - box[2] if nearest else 0
        else:
            across = [other for other in tier if other[2][2] <= box[0] + 1e-3]
            nearest = max(across, key=lambda other: other[2][2], default=None)
            ok = nearest is not None and pin_edge(*nearest) == nearest[2][2]
            gap = box[0] - nearest[2][2] if nearest else 0
        least = settings["least_row_span_um"] + 2 * settings["keepout_um"]
        checks.expect(ok and gap >= least - 1e-3,
                      f"bank {name} does not face a partner's pins across a channel of {least} um")
        checks.expect(box[3] > middle_y and abs(box[3] - layout.die[3]) < 2.0 or
                      box[1] < middle_y and box[1] < 2.0, f"bank {name} is not at the north or south edge")
    for name, (master, orientation, box) in regfiles.items():
        edge = pin_edge(master, orientation, box)
        west = box[0] - core_x[0] < (core_x[1] - core_x[0]) / 2
        inward = edge == box[2] if west else edge == box[0]
        checks.expect(inward, f"register file {name} has its pins toward the edge")
        near_edge = box[0] - layout.die[0] < 2.0 if west else layout.die[2] - box[2] < 2.0
        checks.expect(near_edge, f"register file {name} is not in a side column")


def check_pins(checks, layout):
    width, height = layout.die[2], layout.die[3]
    sides = {}
    for name, (layer, x, y, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        clean = unescape(name)
        if y >= height - 1.0:
            side = "north"
        elif y <= 1.0:
            side = "south"
        elif x <= 1.0:
            side = "west"
        elif x >= width - 1.0:
            side = "east"
        else:
            side = "inside"
        sides[clean] = (side, layer, x)
    expected = {"upd_": "north", "s_axi_": "north", "snap_": "south", "oe_in": "west", "oe_out": "east",
                "clk": "north", "axi_clk": "north", "rst_n": "north", "axi_rst_n": "north", "scan_": "north",
                "test_mode": "north"}
    layers = {"north": "M5", "south": "M5", "west": "M6", "east": "M6"}
    wrong = []
    for name, (side, layer, _) in sides.items():
        want = next((edge for prefix, edge in expected.items() if name == prefix or name.startswith(prefix)), None)
        if want != side or layers.get(side) != layer:
            wrong.append(f"{name} on {side} {layer}")
    checks.expect(len(sides) == 1948, f"{len(sides)} signal pins placed, expected 1948")
    checks.expect(not wrong, f"{len(wrong)} pins off their side or layer, first {wrong[:3]}")
    centre = [x for name, (side, _, x) in sides.items() if name.startswith(("upd_", "s_axi_"))]
    if centre:
        middle = (min(centre) + max(centre)) / 2
        checks.expect(abs(middle - width / 2) < 2.0 and max(centre) - min(centre) < width / 2,
                      "ingest and AXI pins are not at the north edge centre")
    snap = [x for name, (side, _, x) in sides.items() if name.startswith("snap_")]
    if snap:
        checks.expect(max(snap) - min(snap) > 0.8 * width, "snapshot pins are not spread along the south edge")
    supply = {unescape(name): layer for name, (layer, _, _, use) in layout.pins.items() if use in ("POWER", "GROUND")}
    checks.expect(supply and set(supply.values()) == {"M9"}, f"supply pins on {sorted(set(supply.values()))}, not M9")


def clock_root(layout, masters, instance, pin="CLK", depth=0):
    net = layout.net_of.get((instance, pin))
    if net is None or depth > 64:
        return None
    for term_instance, term_pin in layout.nets[net]:
        if term_instance == "PIN":
            return unescape(term_pin)
        master = layout.components.get(unescape(term_instance), (None,))[0]
        direction = masters.get(master, {}).get("pins", {}).get(term_pin)
        if direction == "OUTPUT":
            driver = unescape(term_instance)
            if master.startswith("ICG"):
                return clock_root(layout, masters, driver, "CLK", depth + 1)
            if re.match(r"(BUF|INV|CKINV|HB)", master):
                return clock_root(layout, masters, driver, "A", depth + 1)
            return None
    return None


def through_buffers(layout, masters, net):
    """The net that a chain of buffers and inverter pairs repeats; None where an odd count inverts it."""
    inverted = False
    for _ in range(64):
        driver = next(((unescape(i), p) for i, p in layout.nets.get(net, [])
                       if i != "PIN" and masters.get(layout.components.get(unescape(i), ("",))[0], {})
                       .get("pins", {}).get(p) == "OUTPUT"), None)
        if driver is None or not re.match(r"(BUF|HB|INV|CKINV)", layout.components[driver[0]][0]):
            break
        inverted ^= layout.components[driver[0]][0].startswith(("INV", "CKINV"))
        net = layout.net_of.get((driver[0], "A"))
    return None if inverted else net


def check_chains(checks, layout, masters, chains_file):
    chains = defaultdict(list)
    for line in Path(chains_file).read_text().splitlines():
        index, position, name = line.split(maxsplit=2)
        chains[int(index)].append(unescape(name))
    checks.expect(sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    scan_flops = {name for name, (master, *_) in layout.components.items()
                  if master.startswith("SDFH") and not name.startswith("spare_")}
    plain_flops = [name for name, (master, *_) in layout.components.items() if master.startswith("DFFHQN")]
    stitched = [name for members in chains.values() for name in members]
    checks.expect(set(stitched) == scan_flops and len(stitched) == len(scan_flops),
                  f"{len(stitched)} flops in chains against {len(scan_flops)} scan flops")
    checks.expect(not plain_flops, f"{len(plain_flops)} flops left without scan")
    lengths = [len(members) for members in chains.values()]
    for index, members in sorted(chains.items()):
        domains = {clock_root(layout, masters, name) for name in members}
        checks.expect(domains == {CHAIN_CLOCKS[index]}, f"chain {index} is clocked from {sorted(map(str, domains))}")
        checks.expect(not re.search(SYNCHRONIZER_FIRST, members[-1]),
                      f"chain {index} ends on a synchronizer's first stage {members[-1]}")
        previous = layout.net_of.get(("PIN", f"scan_in[{index}]"))
        broken = previous is None
        for name in members:
            if through_buffers(layout, masters, layout.net_of.get((name, "SI"))) != previous:
                broken = True
                break
            previous = layout.net_of.get((name, "QN"))
        if not broken:
            broken = through_buffers(layout, masters, layout.net_of.get(("PIN", f"scan_out[{index}]"))) != previous
        checks.expect(not broken, f"chain {index} is not wired from scan_in[{index}] to scan_out[{index}]")
    if lengths:
        print(f"chains: {len(chains)}, {len(stitched)} flops, lengths {min(lengths)} to {max(lengths)}")

    # scan enable: a buffer tree from the port to every scan flop and clock gate
    port_net = layout.net_of.get(("PIN", "scan_en"))
    fanout = len(layout.nets.get(port_net, [])) - 1
    checks.expect(port_net is not None and fanout <= SCAN_EN_MAX_FANOUT,
                  f"scan_en drives {fanout} pins straight from the port, more than {SCAN_EN_MAX_FANOUT}")
    unreached = sum(through_buffers(layout, masters, layout.net_of.get((name, "SE"))) != port_net
                    for name in scan_flops)
    checks.expect(unreached == 0, f"{unreached} scan enables are not fed from scan_en through buffers")


def check_layers(checks, layout, config_text, pdn_text):
    low = re.search(r"MIN_ROUTING_LAYER\s*=\s*(\S+)", config_text)
    high = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config_text)
    checks.expect(low and low.group(1) == SIGNAL_LAYERS[0] and high and high.group(1) == SIGNAL_LAYERS[1],
                  f"signal routing layers in the flow are not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    checks.expect(re.search(r"-pins M9\b", pdn_text) is not None, "the power grid's pins are not on M9")
    for layer in ("M8", "M9"):
        checks.expect(re.search(rf"-layer {layer}\b", pdn_text) is not None, f"no {layer} power straps")
    high_layers = {"M1", "M8", "M9"}
    offending = [net for net, layers in layout.net_layers.items() if layers & high_layers]
    checks.expect(not offending, f"{len(offending)} signal nets routed on M1, M8 or M9, first {offending[:3]}")


def check_spares(checks, layout, masters):
    """Spare cells: share, reach over the logic, tie-off, and the METAL_ID tie pairs."""
    def area(master):
        width, height = masters[master]["size"]
        return width * height

    logic = {name: value for name, value in layout.components.items()
             if masters.get(value[0], {}).get("class") == "CORE" and not value[0].startswith(("TAPCELL", "FILLER", "DECAP"))
             and not name.startswith(("spare_", "metal_id_alt_"))}
    spares = {name: value for name, value in layout.components.items() if name.startswith("spare_")}
    logic_area = sum(area(master) for master, *_ in logic.values())
    spare_area = sum(area(master) for master, *_ in spares.values())
    share = spare_area / logic_area if logic_area else 0.0
    checks.expect(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                  f"spare cells take {100 * share:.2f}% of the cell area, outside {100 * SPARE_SHARE[0]:.0f} "
                  f"to {100 * SPARE_SHARE[1]:.0f}%")
    flops = [(x, y) for name, (master, x, y, _) in spares.items() if master.startswith("SDFH")]
    checks.expect(bool(flops), "no spare flip-flop")
    reach = 0.0
    if flops:
        for _, x, y, _ in logic.values():
            reach = max(reach, min(abs(x - fx) + abs(y - fy) for fx, fy in flops))
    checks.expect(reach <= SPARE_REACH_UM, f"a cell lies {reach:.1f} um from the nearest spare flip-flop, "
                  f"over {SPARE_REACH_UM} um")

    # every spare input on a tie-low cell of its own cluster, every spare output open
    untied = []
    driven = []
    for name, (master, *_) in spares.items():
        if master.startswith("TIELO") and "_tie" in name:
            continue
        cluster = "_".join(name.split("_")[:2]) + "_"
        for pin, direction in masters[master]["pins"].items():
            net = layout.net_of.get((name, pin))
            if direction == "INPUT":
                drivers = [instance for instance, other in layout.nets.get(net, [])
                           if layout.components.get(unescape(instance), ("",))[0].startswith("TIELO")]
                if net is None or len(drivers) != 1 or not unescape(drivers[0]).startswith(cluster):
                    untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net is not None:
                driven.append(f"{name}/{pin}")
    checks.expect(not untied, f"{len(untied)} spare inputs not on a tie-low cell of their cluster, first {untied[:3]}")
    checks.expect(not driven, f"{len(driven)} spare outputs drive a net, first {driven[:3]}")

    # each METAL_ID bit: its tie cell and the other kind beside it, output open
    pairs = 0
    for bit in range(METAL_ID_BITS):
        ties = [(name, value) for name, value in layout.components.items()
                if re.fullmatch(rf"u_axi_regs\.u_metal_id\.g_bit\[{bit}\]\.g_(lo|hi)\.u_tie", name)]
        alternate = layout.components.get(f"metal_id_alt_{bit}")
        if len(ties) != 1 or alternate is None:
            continue
        (name, (master, x, y, _)), (other, ax, ay, _) = ties[0], alternate
        kinds = {master[:5], other[:5]}
        if (kinds == {"TIELO", "TIEHI"} and abs(x - ax) + abs(y - ay) <= METAL_ID_PAIR_UM
                and layout.net_of.get((f"metal_id_alt_{bit}", "H" if other.startswith("TIEHI") else "L")) is None
                and layout.net_of.get((name, "L" if master.startswith("TIELO") else "H")) is not None):
            pairs += 1
    checks.expect(pairs == METAL_ID_BITS, f"{pairs} of {METAL_ID_BITS} METAL_ID bits have a tie cell and an open "
                  f"tie cell of the other kind within {METAL_ID_PAIR_UM} um")
    rows = sum(width * floorplan.SITE[1] for _, _, width in layout.rows)
    print(f"spares: {len(spares)} cells, {spare_area:.1f} um2, {100 * share:.2f}% of {logic_area:.1f} um2 of "
          f"placed cells; utilization {100 * logic_area / rows:.1f}% without spares, "
          f"{100 * (logic_area + spare_area) / rows:.1f}% with; reach {reach:.1f} um")
    return {"spare_cells": len(spares), "spare_area_um2": spare_area, "placed_cell_area_um2": logic_area,
            "placed_utilization": logic_area / rows, "placed_utilization_with_spares": (logic_area + spare_area) / rows}


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    return [str(path) for path in sorted(folder.glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
            if re.search(r"_(R|L|SL)VT_", path.name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--json")
    parser.add_argument("--revision", choices=["base", "trailer"], default="base")
    parser.add_argument("--pending")
    args = parser.parse_args()

    settings = floorplan.load_settings()
    masters = kit_masters()
    layout = Layout(args.def_file)
    checks = Checks(own_rows(args.pending) if args.pending else {})
    checks.expect(not layout.unplaced, f"{len(layout.unplaced)} instances are not placed")
    unknown = sorted({master for master, *_ in layout.components.values() if master not in masters})
    checks.expect(not unknown, f"masters without LEF: {unknown[:5]}")

    figures = check_utilization(checks, layout, args.netlist, settings, args.revision)
    boxes = macro_boxes(layout, masters)
    check_keepouts(checks, layout, masters, boxes, settings["keepout_um"])
    check_macros(checks, layout, boxes, settings)
    check_pins(checks, layout)
    check_chains(checks, layout, masters, args.chains)
    check_layers(checks, layout, (FLOW / "config.mk").read_text(), (FLOW / "pdn.tcl").read_text())
    figures.update(check_spares(checks, layout, masters))
    checks.unused_rows("floorplan/")

    figures.update({"checks_passed": checks.passed, "checks_failed": len(checks.failures)})
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    if checks.failures:
        print(f"check_floorplan: FAIL, {len(checks.failures)} of {checks.passed + len(checks.failures)} checks")
        return 1
    print(f"check_floorplan: PASS, {checks.passed} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
