#!/usr/bin/env python3
"""Global-route overflow of a layout by floorplan region, and a heat map of it as a PNG."""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

MACRO_SIZES_UM = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}
KEEPOUT_UM = 2.0
PIXELS_PER_UM = 4


def fail(message):
    print(f"congestion: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    die = None
    units = None
    macros = []
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif " fakeram_" in line or " fakeregfile_" in line:
                match = component.match(line)
                if match and match.group(2) in MACRO_SIZES_UM:
                    macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                   match.group(5)))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if len(macros) != 25:
        fail(f"{path}: {len(macros)} macros found, 25 expected")
    width, height = die[2] / units, die[3] / units
    boxes = []
    for name, master, x, y, orient in macros:
        size_x, size_y = MACRO_SIZES_UM[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        boxes.append((name, master, x / units, y / units, x / units + size_x, y / units + size_y))
    return width, height, boxes


def read_congestion(path):
    entries = []
    current = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                current = {"direction": line.split(":", 1)[1].strip().split()[0]}
            elif line.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not match:
                    fail(f"{path}: unparsed line: {line}")
                current["overflow"] = int(match.group(3))
            elif line.startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not match or "overflow" not in current:
                    fail(f"{path}: unparsed line: {line}")
                current["box"] = tuple(float(value) for value in match.groups())
                entries.append(current)
                current = {}
            elif line.startswith("srcs:") or not line:
                continue
            else:
                fail(f"{path}: unparsed line: {line}")
    return entries


def region_of(x, y, width, boxes):
    for name, master, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over the banks" if master.startswith("fakeram") else "over the register files"
    for name, master, x0, y0, x1, y1 in boxes:
        if x0 - KEEPOUT_UM <= x <= x1 + KEEPOUT_UM and y0 - KEEPOUT_UM <= y <= y1 + KEEPOUT_UM:
            return "macro keep-outs and pin edges"
    banks = [box for box in boxes if box[1].startswith("fakeram")]
    files = [box for box in boxes if box[1].startswith("fakeregfile")]
    north_bottom = min(box[3] for box in banks if box[3] > 50)
    south_top = max(box[5] for box in banks if box[3] < 50)
    west_edge = max(box[4] for box in files if box[2] < width / 2)
    east_edge = min(box[2] for box in files if box[2] > width / 2)
    if x < west_edge:
        return "west column"
    if x > east_edge:
        return "east column"
    if y >= north_bottom:
        return "north channels"
    if y <= south_top:
        return "south channels"
    return "central band"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def draw(path, width, height, boxes, entries):
    columns, lines = int(width * PIXELS_PER_UM), int(height * PIXELS_PER_UM)
    heat = [[0.0] * columns for _ in range(lines)]
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        for line in range(max(0, int(y0 * PIXELS_PER_UM)), min(lines, int(y1 * PIXELS_PER_UM) + 1)):
            for column in range(max(0, int(x0 * PIXELS_PER_UM)), min(columns, int(x1 * PIXELS_PER_UM) + 1)):
                heat[line][column] += entry["overflow"]
    peak = max((max(row) for row in heat), default=0.0) or 1.0
    pixels = []
    for line in range(lines - 1, -1, -1):
        y = (line + 0.5) / PIXELS_PER_UM
        row = []
        for column in range(columns):
            x = (column + 0.5) / PIXELS_PER_UM
            inside = any(x0 <= x <= x1 and y0 <= y <= y1 for _, _, x0, y0, x1, y1 in boxes)
            base = 150 if inside else 235
            value = heat[line][column]
            if value > 0:
                level = min(1.0, 0.35 + 0.65 * value / peak)
                row += [255, int(base * (1 - level)), int(base * (1 - level))]
            else:
                row += [base, base, base]
        pixels.append(row)
    write_png(path, columns, lines, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--png")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    width, height, boxes = read_def(args.def_path)
    entries = read_congestion(args.congestion)
    if not entries:
        fail(f"{args.congestion}: no congested gcell edge listed")
    totals = defaultdict(lambda: [0, 0, 0])
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        region = region_of((x0 + x1) / 2, (y0 + y1) / 2, width, boxes)
        totals[region][0] += entry["overflow"]
        totals[region][1 if entry["direction"] == "Horizontal" else 2] += entry["overflow"]
    overall = sum(entry["overflow"] for entry in entries)
    print(f"{'region':32s} {'overflow':>9s} {'share':>7s} {'horizontal':>11s} {'vertical':>9s}")
    for region, (total, horizontal, vertical) in sorted(totals.items(), key=lambda item: -item[1][0]):
        print(f"{region:32s} {total:9d} {100.0 * total / overall:6.1f}% {horizontal:11d} {vertical:9d}")
    print(f"{'all':32s} {overall:9d} {100.0:6.1f}% in {len(entries)} gcell edges")
    print("worst gcell edges")
    for entry in sorted(entries, key=lambda item: -item["overflow"])[:args.top]:
        x0, y0, x1, y1 = entry["box"]
        print(f"  {entry['overflow']:3d} {entry['direction']:10s} at ({x0:.1f}, {y0:.1f}) "
              f"{region_of((x0 + x1) / 2, (y0 + y1) / 2, width, boxes)}")
    if args.png:
        draw(args.png, width, height, boxes, entries)
        print(f"congestion: map in {args.png}")


if __name__ == "__main__":
    main()
