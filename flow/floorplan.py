#!/usr/bin/env python3
"""Outline, macro and pin placement of the snapshot cycler.

  floorplan.py size --netlist N [--trailer-netlist T] [--write]   outline from synthesized netlists
  floorplan.py generate --netlist N --out DIR  Tcl for the flow, from the frozen settings
"""

import argparse
import gzip
import json
import math
import os
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
SETTINGS = FLOW / "floorplan.json"

BANK = "fakeram_256x128"
REGFILE = "fakeregfile_128x64"
BANK_SIZE = (16.72, 84.0)
REGFILE_SIZE = (8.36, 33.6)

# rows are 0.27 um and sites 0.054 um, so an exact 1.25:1 die that keeps whole rows and sites is a multiple of
# 1.35 x 1.08 um
OUTLINE_STEP = (1.35, 1.08)
SITE = (0.054, 0.27)

# macro pins sit on the M4 track grid, and pins of the die on the M5 (vertical) and M6 (horizontal) tracks
M4_Y = (0.012, 0.048)
M5_X = (0.012, 0.048)
M6_Y = (0.016, 0.064)

# scan flop that replaces each plain flop after the floorplan
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def align_pins(x, width, orientation):
    """Moves a macro left, by under one M5 pitch, so that an M5 track passes 8 nm inside its pin centres.

    A track right on the pin centre lets the router drop a via onto the pin, and the via's metal patch on M4
    then reaches the macro's own M4 supply straps. With the track off centre the pins are reached along M4.
    """
    centre = x + 0.012 if orientation == "R0" else x + width - 0.012
    track = centre + 0.008 if orientation == "R0" else centre - 0.008
    error = (track - M5_X[0]) % M5_X[1]
    return round(x - error, 3)


def snap_down(value, step, offset=0.0):
    return offset + math.floor((value - offset) / step + 1e-9) * step


def snap_up(value, step, offset=0.0):
    return offset + math.ceil((value - offset) / step - 1e-9) * step


def load_settings():
    return json.loads(SETTINGS.read_text())


# netlist and library queries

def read_cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_instances(netlist):
    """(master, instance) for every cell instance of a flat structural netlist."""
    text = Path(netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        master, name = found.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances


def standard_cell_area(instances, areas):
    total = 0.0
    count = 0
    for master, _ in instances:
        if master in (BANK, REGFILE):
            continue
        if master not in areas:
            sys.exit(f"floorplan: no Liberty area for {master}")
        kind, flavour = master.split("_ASAP7_75t_")
        if kind in SCAN_SWAP:
            master = f"{SCAN_SWAP[kind]}_ASAP7_75t_{flavour}"
        total += areas[master]
        count += 1
    return total, count


# macro arrangement

def bank_slots(settings, core):
    """Slot of every book bank: {(group, position): (x, y, orientation)}."""
    keepout = settings["keepout_um"]
    x0, y0, x1, y1 = core
    width, height = BANK_SIZE
    west = x0 + REGFILE_SIZE[0] + 2 * keepout
    east = x1 - REGFILE_SIZE[0] - 2 * keepout
    # bank widths are no whole number of sites, so every edge is snapped and a sliver stays between backs
    channel = snap_down((east - west - 8 * width) / 4 - 2 * SITE[0] - 0.2, SITE[0])
    north_y = snap_down(y1 - height, M4_Y[1])
    south_y = snap_up(y0, M4_Y[1])
    slots = {}
    x = west
    for position in range(4):
        left = snap_up(x, SITE[0])
        right = snap_up(left + width + channel, SITE[0])
        # backs of neighbouring pairs stay 0.1 um apart, clear of the macros' own metal
        x = right + width + 0.1 + M5_X[1]
        # the left bank of a pair is mirrored so that both pin edges face the channel
        left = align_pins(left, width, "MY")
        right = align_pins(right, width, "R0")
        slots[(0, position)] = (left, north_y, "MY")
        slots[(1, position)] = (right, north_y, "R0")
        slots[(2, position)] = (left, south_y, "MY")
        slots[(3, position)] = (right, south_y, "R0")
    return slots


def regfile_slots(settings, core):
    """Slot of every register file: {'queue0'..'queue7', 'sequence': (x, y, orientation)}."""
    keepout = settings["keepout_um"]
    x0, y0, x1, y1 = core
    width, height = REGFILE_SIZE
    middle = (y0 + y1) / 2
    gap = 2 * keepout
    slots = {}
    west = ["queue0", "queue1", "sequence", "queue2", "queue3"]
    east = ["queue4", "queue5", "queue6", "queue7"]
    for column, names, x, orientation in ((0, west, x0, "MY"), (1, east, x1 - width, "R0")):
        stack = len(names) * height + (len(names) - 1) * gap
        top = middle + stack / 2
        for index, name in enumerate(names):
            y = snap_down(top - (index + 1) * height - index * gap, M4_Y[1])
            x = snap_up(x, SITE[0]) if column == 0 else snap_down(x, SITE[0])
            slots[name] = (align_pins(x, width, orientation) if column == 1 else x, y, orientation)
    return slots


def rectangles(settings, core):
    boxes = []
    for x, y, _ in bank_slots(settings, core).values():
        boxes.append((x, y, x + BANK_SIZE[0], y + BANK_SIZE[1]))
    for x, y, _ in regfile_slots(settings, core).values():
        boxes.append((x, y, x + REGFILE_SIZE[0], y + REGFILE_SIZE[1]))
    return boxes


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = -math.inf
        for low, high in spans:
            if high <= top:
                continue
            covered += high - max(low, top)
            top = high
        area += covered * (right - left)
    return area


def row_area(core, blocked, least):
    """Area of the rows that placement can use: free pieces of each row at least `least` long."""
    total = 0.0
    rows = int(round((core[3] - core[1]) / SITE[1]))
    for index in range(rows):
        low = core[1] + index * SITE[1]
        high = low + SITE[1]
        spans = sorted((box[0], box[2]) for box in blocked if box[1] < high - 1e-6 and box[3] > low + 1e-6)
        edge = core[0]
        for left, right in spans + [(core[2], core[2])]:
            if left - edge >= least:
                total += (left - edge) * SITE[1]
            edge = max(edge, right)
    return total


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def outline_figures(settings, die):
    margin = settings["core_margin_um"]
    keepout = settings["keepout_um"]
    core = (margin, margin, die[0] - margin, die[1] - margin)
    boxes = rectangles(settings, core)
    grown = [clip((b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout), core) for b in boxes]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = union_area(boxes)
    blocked = union_area(grown)
    rows = row_area(core, grown, settings["least_row_span_um"])
    slots = bank_slots(settings, core)
    channel = slots[(1, 0)][0] - (slots[(0, 0)][0] + BANK_SIZE[0])
    band = slots[(0, 0)][1] - (slots[(2, 0)][1] + BANK_SIZE[1])
    return {
        "die_um": list(die),
        "core_um": list(core),
        "core_area_um2": core_area,
        "macro_area_um2": macro_area,
        "keepout_area_um2": blocked - macro_area,
        "row_area_um2": rows,
        "short_row_area_um2": core_area - blocked - rows,
        "channel_um": channel,
        "channel_rows_um": channel - 2 * keepout,
        "band_um": band,
        "band_rows_um": band - 2 * keepout,
    }


def check_arrangement(figures, settings):
    least = settings["least_row_span_um"]
    problems = []
    if figures["channel_rows_um"] < least:
        problems.append(f"channel rows {figures['channel_rows_um']:.2f} um under {least} um")
    if figures["band_rows_um"] < least:
        problems.append(f"band rows {figures['band_rows_um']:.2f} um under {least} um")
    return problems


def size_outline(settings, base_area, ratio):
    sizing = settings["sizing"]
    final_area = base_area * ratio
    target = sizing["utilization"]
    step = 1
    while True:
        die = (round(OUTLINE_STEP[0] * step, 3), round(OUTLINE_STEP[1] * step, 3))
        if die[1] > BANK_SIZE[1] * 2:
            figures = outline_figures(settings, die)
            rows = figures["row_area_um2"]
            if rows > 0 and final_area / rows <= target and not check_arrangement(figures, settings):
                break
        step += 1
    figures["final_cell_area_um2"] = final_area
    figures["final_utilization"] = final_area / figures["row_area_um2"]
    figures["base_utilization"] = base_area / figures["row_area_um2"]
    return figures


# pins

def pin_groups(ports):
    """Ports by side, in the order they are laid along it."""
    def named(prefix):
        return [port for port in ports if port.startswith(prefix)]

    def ordered(names):
        def key(name):
            found = re.match(r"(.*?)\[(\d+)\]$", name)
            return (found.group(1), int(found.group(2))) if found else (name, -1)
        return sorted(names, key=key)

    north_control = ordered(["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "test_mode"] + named("scan_in") +
                            named("scan_out"))
    ingest = ordered(named("upd_"))
    axi = ordered(named("s_axi_"))
    snap = ordered(named("snap_"))
    west = ordered(named("oe_in"))
    east = ordered(named("oe_out"))
    placed = set(north_control + ingest + axi + snap + west + east)
    missing = [port for port in ports if port not in placed]
    if missing:
        sys.exit(f"floorplan: ports on no side: {' '.join(missing)}")
    return {"north_control": north_control, "ingest": ingest, "axi": axi, "snap": snap, "west": west, "east": east}


def read_ports(netlist):
    text = Path(netlist).read_text()
    ports = []
    for found in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([\w$\\]+)\s*;", text, flags=re.M):
        name = found.group(5)
        if found.group(2):
            high, low = int(found.group(3)), int(found.group(4))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    return ports


def spread(count, start, end, pitch, offset):
    """count track positions spread evenly from start to end."""
    if count == 1:
        return [snap_down((start + end) / 2, pitch, offset)]
    step = (end - start) / (count - 1)
    positions = [snap_down(start + index * step, pitch, offset) for index in range(count)]
    if len(set(positions)) != count:
        sys.exit(f"floorplan: {count} pins do not fit between {start:.2f} and {end:.2f} um")
    return positions


def pin_places(settings, die, groups):
    """(port, layer, x, y, width, height) of every pin."""
    width, height = die
    pins = settings["pins"]
    depth = pins["depth_um"]
    places = []

    # north edge: ingest and AXI in the centre, clocks, resets and scan beside them
    centre = width / 2
    north_pitch = pins["north_pitch_um"]
    ingest_axi = groups["ingest"] + groups["axi"]
    span = (len(ingest_axi) - 1) * north_pitch
    start = centre - span / 2
    xs = spread(len(ingest_axi), start, start + span, M5_X[1], M5_X[0])
    control_span = (len(groups["north_control"]) - 1) * north_pitch
    control_start = start - pins["north_control_gap_um"] - control_span
    xs += spread(len(groups["north_control"]), control_start, control_start + control_span, M5_X[1], M5_X[0])
    for port, x in zip(ingest_axi + groups["north_control"], xs):
        places.append((port, "M5", x, height - depth / 2, 0.024, depth))

    # south edge: snapshot stream over the whole tier
    margin = pins["edge_margin_um"]
    xs = spread(len(groups["snap"]), margin, width - margin, M5_X[1], M5_X[0])
    for port, x in zip(groups["snap"], xs):
        places.append((port, "M5", x, depth / 2, 0.024, depth))

    # west and east edges: pass-through bits face each other on one M6 track
    ys = spread(len(groups["west"]), margin, height - margin, M6_Y[1], M6_Y[0])
    for port, y in zip(groups["west"], ys):
        places.append((port, "M6", depth / 2, y, depth, 0.032))
    for port, y in zip(groups["east"], ys):
        places.append((port, "M6", width - depth / 2, y, depth, 0.032))
    return places


# instance matching

def match_banks(instances, settings):
    banks = [name for master, name in instances if master == BANK]
    if len(banks) != 16:
        sys.exit(f"floorplan: {len(banks)} instances of {BANK}, expected 16")
    found = {}
    for name in banks:
        for pattern in settings["bank_patterns"]:
            hit = re.search(pattern, name)
            if hit:
                found[name] = (int(hit.group("group")), int(hit.group("position")))
                break
    if len(found) < 16 or len(set(found.values())) < 16:
        map_file = Path(os.environ.get("FLOW_BANK_MAP", FLOW / "bank_map.json"))
        if not map_file.exists():
            sys.exit(f"floorplan: bank names match no pattern and {map_file.name} does not exist: {banks}")
        explicit = json.loads(map_file.read_text())
        found = {name: tuple(explicit[name]) for name in banks}
    if sorted(found.values()) != [(g, k) for g in range(4) for k in range(4)]:
        sys.exit(f"floorplan: banks do not cover four groups and four positions: {found}")
    return found


def match_regfiles(instances, settings):
    regfiles = [name for master, name in instances if master == REGFILE]
    if len(regfiles) != 9:
        sys.exit(f"floorplan: {len(regfiles)} instances of {REGFILE}, expected 9")
    found = {}
    for name in regfiles:
        if re.search(settings["sequence_pattern"], name):
            found[name] = "sequence"
        else:
            numbers = re.findall(r"(\d+)", name)
            if numbers:
                found[name] = f"queue{numbers[-1]}"
    expected = sorted(["sequence"] + [f"queue{m}" for m in range(8)])
    if sorted(found.values()) != expected:
        map_file = FLOW / "regfile_map.json"
        if not map_file.exists():
            sys.exit(f"floorplan: register file names give {sorted(found.values())}, and {map_file.name} does not exist")
        explicit = json.loads(map_file.read_text())
        found = {name: explicit[name] for name in regfiles}
    return found


# commands

def command_size(args):
    settings = load_settings()
    areas = read_cell_areas(args.liberty)
    base_area, base_count = standard_cell_area(read_instances(args.netlist), areas)
    ratio = settings["sizing"]["trailer_area_ratio"]
    if args.trailer_netlist:
        trailer_area, _ = standard_cell_area(read_instances(args.trailer_netlist), areas)
        ratio = trailer_area / base_area
    figures = size_outline(settings, base_area, ratio)
    figures["base_cell_area_um2"] = base_area
    figures["base_instances"] = base_count
    figures["trailer_area_ratio"] = ratio
    for key, value in figures.items():
        print(f"{key:24} {value if not isinstance(value, float) else round(value, 4)}")
    if args.write:
        if settings.get("frozen"):
            sys.exit("floorplan: the outline is frozen; clear 'frozen' in floorplan.json to size it again")
        settings["die_um"] = [round(value, 3) for value in figures["die_um"]]
        settings["sizing"]["trailer_area_ratio"] = round(ratio, 4)
        settings["sizing"]["base_cell_area_um2"] = round(base_area, 3)
        settings["sizing"]["base_instances"] = base_count
        SETTINGS.write_text(json.dumps(settings, indent=2) + "\n")


def command_generate(args):
    settings = load_settings()
    die = tuple(settings["die_um"])
    figures = outline_figures(settings, die)
    problems = check_arrangement(figures, settings)
    if problems:
        sys.exit("floorplan: " + "; ".join(problems))
    core = figures["core_um"]
    instances = read_instances(args.netlist)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# generated by flow/floorplan.py from flow/floorplan.json; do not edit\n"

    (out / "floorplan.mk").write_text(
        header +
        f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {settings['keepout_um']}\n"
        f"export MACRO_ROWS_HALO_Y = {settings['keepout_um']}\n")

    lines = [header]
    banks = bank_slots(settings, core)
    regfiles = regfile_slots(settings, core)
    placement = []
    for name, slot in sorted(match_banks(instances, settings).items(), key=lambda item: item[1]):
        placement.append((name, *banks[slot], f"group {slot[0]} position {slot[1]}"))
    for name, slot in sorted(match_regfiles(instances, settings).items(), key=lambda item: item[1]):
        placement.append((name, *regfiles[slot], slot))
    for name, x, y, orientation, role in placement:
        lines.append(f"# {role}")
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")
    (out / "macros.cfg").write_text(header + "".join(f"{name} {x:.3f} {y:.3f} {orientation}\n"
                                                     for name, x, y, orientation, _ in placement))

    places = pin_places(settings, die, pin_groups(read_ports(args.netlist)))
    lines = [header]
    for port, layer, x, y, width, height in places:
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{width:.3f} {height:.3f}}}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    figures["macros"] = {name: [x, y, orientation] for name, x, y, orientation, _ in placement}
    figures["pins"] = {port: [layer, x, y] for port, layer, x, y, _, _ in places}
    (out / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")
    print(f"die {die[0]:.2f} x {die[1]:.2f} um, row area {figures['row_area_um2']:.0f} um2, "
          f"channels {figures['channel_um']:.2f} um, band {figures['band_um']:.2f} um, "
          f"{len(placement)} macros, {len(places)} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    size = commands.add_parser("size")
    size.add_argument("--netlist", required=True)
    size.add_argument("--trailer-netlist")
    size.add_argument("--liberty", nargs="+", required=True)
    size.add_argument("--write", action="store_true")
    generate = commands.add_parser("generate")
    generate.add_argument("--netlist", required=True)
    generate.add_argument("--out", required=True)
    args = parser.parse_args()
    {"size": command_size, "generate": command_generate}[args.command](args)


if __name__ == "__main__":
    main()
