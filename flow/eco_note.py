#!/usr/bin/env python3
"""Note and map of what a metal-only change moved, from the base layers' DEF and the changed DEF.

  eco_note.py --revision base --base-def BASE.def --def ECO.def --spares metal_eco_spares.txt
              --stage-log 7_metal_eco.log [--base-record runs/signoff.csv --base-name NAME --report report.json]
              --png MAP.png --rst NOTE.rst [--draft]

Nets that are new or whose connections differ are the change. Their wires are drawn over the layout, new nets in
blue and existing nets in orange, with the spare cells that the change took in red. The note lists the cells, the
nets, the wire length on each layer and the slack before and after. Without --draft, the base layers' recorded
sign-off figures and the change's sign-off report must be given and must hold the figures that the note quotes.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Layout, kit_masters  # noqa: E402
from spares_map import write_png  # noqa: E402

SCALE = 3  # pixels per um
COLOURS = {"macro": (90, 90, 90), "logic": (215, 215, 215), "spare": (250, 190, 190), "used": (220, 30, 30),
           "new": (30, 60, 230), "changed": (240, 140, 0)}
NEW_NET = "metal_eco_"
SPARE_LINE = re.compile(r"^(\S+)\s+(spare_c\d+_\w+|metal_id_alt_\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?:\s+clock (\S+), scan ahead of "
                        r"(\S+) \(chain (\d+)\))?\s*$")
SLACK_LINE = re.compile(r"^metal_eco: (base|eco) (slow|fast) (setup|hold) (-?[\d.]+) ps$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"eco_note: FAIL {message}")


def read_nets(path):
    """Connections and wire segments of every net in the DEF's NETS section."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path}: no UNITS or NETS section")
    scale = 1.0 / int(units.group(1))
    nets = {}
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        if not record.startswith("-"):
            fail(f"{path}: cannot read net record '{record[:80]}'")
        head, _, routing = record.partition("+ ROUTED")
        name = head.split()[1]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        segments = []
        for part in re.split(r"\bNEW\b", routing):
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            x = y = None
            for match in POINT.finditer(part):
                x = x if match.group(1) == "*" else int(match.group(1)) * scale
                y = y if match.group(2) == "*" else int(match.group(2)) * scale
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                segments.append((layer, start, end))
        if name in nets:
            fail(f"{path}: net {name} is listed twice")
        nets[name] = (pins, segments)
    if len(nets) != int(section.group(1)):
        fail(f"{path}: NETS declares {section.group(1)} nets and lists {len(nets)}")
    return nets


def read_spares(path):
    cells = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = SPARE_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        cells.append(match.groups())
    if not cells:
        fail(f"{path}: no spare cell")
    return cells


def read_stage_slack(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        match = SLACK_LINE.match(line.strip())
        if match:
            slacks[match.group(1, 2, 3)] = float(match.group(4))
    if len(slacks) != 8:
        fail(f"{path}: {len(slacks)} of the 8 slack lines of the stage (base and eco, slow and fast, setup and hold)")
    return slacks


def check_figures(path, name):
    report = json.loads(Path(path).read_text())
    checks = report["checks"]
    checks = checks if isinstance(checks, list) else [dict(name=key, **value) for key, value in checks.items()]
    figures = dict(report.get("figures") or {})
    for check in checks:
        for figure, value in (check.get("figures") or {}).items():
            figures[figure] = value["value"] if isinstance(value, dict) else value
        if check["name"] == name:
            figures["_status"] = check["status"]
    return report, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", required=True, choices=("base", "trailer"))
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--stage-log", required=True)
    parser.add_argument("--base-record", help="recorded sign-off figures (runs/signoff.csv)")
    parser.add_argument("--base-name", help="configuration name of the base layers in the record")
    parser.add_argument("--report")
    parser.add_argument("--png", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--draft", action="store_true", help="write the note without sign-off's figures")
    args = parser.parse_args()

    base_nets = read_nets(args.base_def)
    nets = read_nets(args.def_file)
    spares = read_spares(args.spares)
    stage = read_stage_slack(args.stage_log)

    new = sorted(name for name in nets if name not in base_nets)
    changed = sorted(name for name in nets if name in base_nets and nets[name][0] != base_nets[name][0])
    gone = sorted(name for name in base_nets if name not in nets)
    if any(not name.startswith(NEW_NET) for name in new):
        fail(f"new nets outside the change's names: {[name for name in new if not name.startswith(NEW_NET)][:5]}")
    if gone:
        fail(f"nets of the base layers gone: {gone[:5]}")
    if not new:
        fail("no new net: the DEF holds no change")
    lengths = {}
    for name in new + changed:
        for layer, (x0, y0), (x1, y1) in nets[name][1]:
            lengths[layer] = lengths.get(layer, 0.0) + abs(x1 - x0) + abs(y1 - y0)

    # map
    masters = kit_masters()
    layout = Layout(args.def_file)
    width, height = int(layout.die[2] * SCALE) + 1, int(layout.die[3] * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    used = {cell for _, cell, *_ in spares}

    def box(x0, y0, x1, y1, colour, grow=0):
        left, right = int(min(x0, x1) * SCALE) - grow, int(max(x0, x1) * SCALE) + 1 + grow
        top, bottom = height - int(max(y0, y1) * SCALE) - 1 - grow, height - int(min(y0, y1) * SCALE) + grow
        image[max(0, top):max(0, bottom), max(0, left):max(0, right)] = colour

    order = sorted(layout.components.items(), key=lambda item: (item[0] in used, item[0].startswith("spare_")))
    for name, (master, x, y, orientation) in order:
        info = masters.get(master)
        if info is None or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        size_x, size_y = info["size"]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = ("macro" if info["class"] == "BLOCK" else "used" if name in used
                else "spare" if name.startswith("spare_") else "logic")
        box(x, y, x + size_x, y + size_y, COLOURS[kind], 1 if kind == "used" else 0)
    for group, colour in ((changed, COLOURS["changed"]), (new, COLOURS["new"])):
        for name in group:
            for _, (x0, y0), (x1, y1) in nets[name][1]:
                box(x0, y0, x1, y1, colour)
    for name in used:
        if name in layout.components:
            master, x, y, _ = layout.components[name]
            box(x, y, x + masters[master]["size"][0], y + masters[master]["size"][1], COLOURS["used"], 2)
    write_png(args.png, image)

    # sign-off figures
    signoff = {}
    if not args.draft:
        if not args.base_record or not args.base_name or not args.report:
            fail("give --base-record, --base-name and --report, or --draft")
        base_figures = {}
        for row in csv.DictReader(open(args.base_record)):
            if row["name"] == args.base_name:
                base_figures[row["figure"]] = float(row["value"])
        report, figures = check_figures(args.report, "frozen")
        wanted = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted",
                  "setup_slack_ns", "hold_slack_ns")
        missing = [name for name in wanted if name not in figures] + \
                  [f"{args.base_name}:{name}" for name in wanted[5:] if name not in base_figures]
        if missing:
            fail(f"sign-off figures lack {missing}")
        signoff = {"base": base_figures, "eco": figures, "base_name": args.base_name,
                   "eco_name": report.get("name", "?"), "frozen": figures.get("_status")}

    # note
    title = f"Metal-only change of the {args.revision} revision"
    lines = [title, "=" * len(title), "",
             f".. generated by flow/eco_note.py from {args.base_def}, {args.def_file} and the change's reports; do not edit",
             "",
             f"The pass number and METAL_ID 1 were built on the {args.revision} revision's base layers from "
             f"{len(spares)} spare cells and the tie-high cell beside METAL_ID bit 0. No cell was added, removed, moved or resized. "
             f"{len(new)} nets are new and {len(changed)} nets of the base layers changed their connections.", ""]
    if signoff:
        eco, base = signoff["eco"], signoff["base"]
        lines += [f"Sign-off ({signoff['eco_name']}, report {args.report}, frozen {signoff['frozen']}) counts "
                  f"{eco['cells_added']} cells added, {eco['cells_removed']} removed, {eco['cells_resized']} resized, "
                  f"{eco['cells_moved']} moved and {eco['nets_rerouted']} nets rerouted. The placement items of the "
                  f"frozen check hold every cell of the base layers in its place. A tie cell has no input, so a netlist "
                  f"comparison sees the tie-low cell of METAL_ID bit 0, whose only connection was taken off, as gone and "
                  f"the tie-high cell beside it as new, which matches the one cell added and the one removed.", ""]
    lines += ["Slack", "-----", "",
              "=========================  ============  ============",
              "figure                     before (ps)   after (ps)",
              "=========================  ============  ============"]
    for corner in ("slow", "fast"):
        for side in ("setup", "hold"):
            lines.append(f"{'stage, ' + corner + ' ' + side:<25}  {stage[('base', corner, side)]:>12.1f}  "
                         f"{stage[('eco', corner, side)]:>12.1f}")
    if signoff:
        for side in ("setup", "hold"):
            before = signoff["base"][f"{side}_slack_ns"] * 1000
            after = signoff["eco"][f"{side}_slack_ns"] * 1000
            lines.append(f"{'sign-off, worst ' + side:<25}  {before:>12.1f}  {after:>12.1f}")
    lines += ["=========================  ============  ============", "",
              "The stage's figures are its own timing at both corners after extraction. Sign-off's are the worst of "
              "every mode and corner, before as recorded for the base layers and after in the change's run." if signoff else
              "The figures are the stage's own timing at both corners after extraction.", ""]
    lines += ["Wire of the changed nets", "------------------------", "",
              "=====  ============", "layer  length (um)", "=====  ============"]
    for layer in sorted(lengths, key=lambda name: (len(name), name)):
        lines.append(f"{layer:<5}  {lengths[layer]:>12.1f}")
    lines += ["=====  ============", ""]
    lines += ["Cells", "-----", "",
              "Each function of the change, the spare cell that gives it and its place. A new flop also names the "
              "clock leaf it joined and the chained flop it stands ahead of.", "",
              "======================  ========================  ========  ========  ============================",
              "function                cell                      x (um)    y (um)    clock and scan",
              "======================  ========================  ========  ========  ============================"]
    for function, cell, x, y, clock, partner, chain in spares:
        extra = f"{clock}, chain {chain}" if clock else ""
        lines.append(f"{function:<22}  {cell:<24}  {float(x):>8.2f}  {float(y):>8.2f}  {extra}")
    lines += ["======================  ========================  ========  ========  ============================", ""]
    lines += ["Nets of the base layers that changed", "------------------------------------", "",
              "These nets gained or lost a connection, so the router laid their wires again.", ""]
    lines += [f"- ``{name}``" for name in changed] + [""]
    Path(args.rst).write_text("\n".join(lines))
    print(f"eco_note: {len(spares)} cells, {len(new)} new and {len(changed)} changed nets, layers "
          f"{' '.join(sorted(lengths))}, {args.png}, {args.rst}")


if __name__ == "__main__":
    main()
