#!/usr/bin/env python3
"""Map of the spare cells over a placed or routed layout, as a PNG.

  spares_map.py --def LAYOUT.def --png MAP.png

Macros are dark grey, logic cells light grey, spare cells red and the METAL_ID tie pairs blue.
"""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Layout, kit_masters  # noqa: E402

SCALE = 3  # pixels per um
COLOURS = {"macro": (90, 90, 90), "logic": (200, 200, 200), "spare": (220, 30, 30), "metal_id": (30, 60, 230)}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    masters = kit_masters()
    layout = Layout(args.def_file)
    width, height = int(layout.die[2] * SCALE) + 1, int(layout.die[3] * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    counts = dict.fromkeys(COLOURS, 0)
    order = sorted(layout.components.items(), key=lambda item: item[0].startswith(("spare_", "metal_id_alt_")))
    for name, (master, x, y, orientation) in order:
        info = masters.get(master)
        if info is None or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        size_x, size_y = info["size"]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = ("macro" if info["class"] == "BLOCK" else "spare" if name.startswith("spare_")
                else "metal_id" if name.startswith("metal_id_alt_") or "u_metal_id" in name else "logic")
        counts[kind] += 1
        grow = 1 if kind in ("spare", "metal_id") else 0
        left, right = int(x * SCALE) - grow, int((x + size_x) * SCALE) + grow
        top, bottom = height - int((y + size_y) * SCALE) - grow, height - int(y * SCALE) + grow
        image[max(0, top):max(0, bottom), max(0, left):max(0, right)] = COLOURS[kind]
    if not counts["spare"]:
        sys.exit(f"spares_map: no spare cell in {args.def_file}")
    write_png(args.png, image)
    print(f"spares_map: {counts['spare']} spare cells, {counts['metal_id']} METAL_ID tie cells, {args.png}")


if __name__ == "__main__":
    main()
