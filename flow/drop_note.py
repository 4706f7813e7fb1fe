#!/usr/bin/env python3
"""Writes the note of what the trailer revision changes against the base, from both revisions' sign-off reports
and the flow's reports of the same layouts.

  drop_note.py --base-run RUN --base-report REPORT.json.. --trailer-run RUN --trailer-report REPORT.json..
               --units-run RUN [--out doc/trailer_changes.rst] [--draft]

A run may consist of several partial sign-off runs on one layout, each given by its report.json. Every figure
that the note needs must be found and read, or the script stops with a message and exit 1. With --draft, a check
that no report of a run holds is written as not run, and the run names need not be in runs/runs.csv.
"""

import argparse
import csv
import hashlib
import json
import math
import re
import shlex
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SLACK_CLASSES = (("setup", "setup"), ("output_setup", "output setup"), ("hold", "hold"),
                 ("output_hold", "output hold"), ("min_period", "minimum period"), ("pulse_width", "pulse width"))
CLOCK_GROUPS = ("ports north", "ports south", "ports west", "ports east", "ports all", "banks", "register files",
                "clock gates", "other registers", "all registers")
# every group but the port registers of one edge, which a clock may lack
REQUIRED_CLOCK_GROUPS = tuple(group for group in CLOCK_GROUPS if group == "ports all" or not group.startswith("ports "))
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
RESULTS = "orfs/logs/asap7/snap_cycler"
REPORTS = "orfs/reports/asap7/snap_cycler/base"


class NoteError(Exception):
    pass


class Missing(Exception):
    pass


def fail(message):
    raise NoteError(message)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{what}: '{value}' is not a number")
    return value


def read_file(path, what):
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        fail(f"{what}: no file {path}")
    return file.read_text()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# one revision's run

class Revision:
    def __init__(self, label, run, reports, flow, netlist, units, draft):
        self.label = label
        self.run = run
        self.flow = Path(flow)
        self.netlist = netlist
        self.units = units
        self.draft = draft
        self.checks = {}
        self.not_applicable = {}
        self.inputs = {}
        for path in reports:
            try:
                report = json.loads(read_file(path, f"{label} report"))
            except json.JSONDecodeError as error:
                fail(f"{label} report {path}: not JSON ({error})")
            if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
                fail(f"{label} report {path}: no checks")
            for name, check in report["checks"].items():
                if not isinstance(check, dict) or "status" not in check:
                    fail(f"{label} report {path}: check {name} has no status")
                if check["status"] == "n/a":
                    self.not_applicable[name] = "; ".join(check.get("notes") or [])
                    continue
                if name in self.checks:
                    fail(f"{label}: check {name} is in two reports of run {run}")
                self.checks[name] = check
            for key, digest in (report.get("inputs") or {}).items():
                if self.inputs.get(key, digest) != digest:
                    fail(f"{label}: the reports of run {run} read two different {key}")
                self.inputs[key] = digest

    def check(self, name):
        if name in self.checks:
            return self.checks[name]
        if name in self.not_applicable:
            fail(f"{self.label}: the {name} check does not apply in run {self.run} "
                 f"({self.not_applicable[name] or 'no reason given'})")
        if self.draft:
            raise Missing(f"not run in {self.run}")
        fail(f"{self.label}: no report of run {self.run} holds the {name} check")

    def figure(self, check, name):
        figures = self.check(check).get("figures") or {}
        if name not in figures:
            fail(f"{self.label} run {self.run}: the {check} check gives no figure {name}")
        entry = figures[name]
        value = entry.get("value") if isinstance(entry, dict) else entry
        return number(value, f"{self.label} run {self.run}: figure {name}")

    def items(self, check):
        found = {}
        for item in self.check(check).get("items") or []:
            if not isinstance(item, dict) or "name" not in item or "text" not in item:
                fail(f"{self.label} run {self.run}: an item of the {check} check has no name or text")
            found[item["name"]] = item
        return found

    def flow_file(self, relative, what):
        path = self.flow / relative
        if path.is_file() and path.stat().st_size > 0:
            return path
        if self.draft:
            raise Missing(f"no {what}")
        fail(f"{self.label}: no {what} ({path})")


# ties between the sign-off reports and the flow's files

def tie_inputs(revision):
    layout = revision.flow / "final/snap_cycler.def"
    read_file(layout, f"{revision.label} layout")
    for path, suffix, what in ((layout, "snap_cycler.def", "layout"),
                               (Path(revision.netlist), "synth/snap_cycler.v", "synthesized netlist")):
        read_file(path, f"{revision.label} {what}")
        named = [digest for key, digest in revision.inputs.items() if key.endswith(suffix)]
        if not named:
            if revision.draft:
                continue
            fail(f"{revision.label}: no report of run {revision.run} names its {what}, so {path} cannot be tied to it")
        if sha256(path) not in named:
            fail(f"{revision.label}: {path} is not the {what} that run {revision.run} read")
    for key, digest in revision.inputs.items():
        if key.startswith("rtl/"):
            path = Path(key)
            if not path.is_file() or sha256(path) != digest:
                fail(f"{revision.label}: {key} in this tree is not the file that run {revision.run} read")

    # The final folder is copied again by every target after the layout, so the stage's own result dates it.
    stage = revision.flow / "orfs/results/asap7/snap_cycler/eco/6_final.def"
    read_file(stage, f"{revision.label} final stage result")
    stamp = stage.stat().st_mtime
    for relative in ("base/5_1_grt.log", "base/5_2_route.json"):
        path = revision.flow / RESULTS / relative
        if path.is_file() and path.stat().st_mtime > stamp:
            fail(f"{revision.label}: {path} is newer than the final layout; the flow is being rebuilt")
    groups = revision.flow / REPORTS / "clock_groups.rpt"
    if groups.is_file() and groups.stat().st_mtime < stamp:
        fail(f"{revision.label}: {groups} is older than the final layout; run make clock-groups again")


def check_run_names(names, runs_csv):
    with open(runs_csv, newline="") as handle:
        known = {row["run"] for row in csv.DictReader(handle)}
    for name in names:
        if name not in known:
            fail(f"run {name} is not in {runs_csv}; record it there first, or write a --draft")


# rtl

def rtl_changes(base_design, trailer_design):
    base = json.loads(read_file(base_design, "base design"))
    trailer = json.loads(read_file(trailer_design, "trailer design"))
    defines = trailer.get("defines") or []
    if not defines:
        fail(f"{trailer_design} defines no macro, so nothing selects the trailer revision")
    rows = []
    same = 0
    for path in trailer["files"]:
        text = read_file(path, "RTL")
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            fail(f"{path}: no module")
        changes = []
        if path not in base["files"]:
            changes.append("added, trailer revision only")
        for define in defines:
            blocks = len(re.findall(rf"^\s*`if(?:n)?def\s+{define}\b", text, re.M))
            if blocks:
                changes.append(f"{blocks} ``{define}`` block{'s' if blocks > 1 else ''}")
        terms = len(re.findall(r"\bREVISION\s*[=!]=", text))
        if terms:
            changes.append(f"{terms} term{'s' if terms > 1 else ''} on ``REVISION``")
        elif re.search(r"\bREVISION\b", text) and path in base["files"]:
            changes.append("takes ``REVISION``")
        if changes:
            rows.append([f"``{path}``", f"``{module.group(1)}``", ", ".join(changes)])
        else:
            same += 1
    removed = [path for path in base["files"] if path not in trailer["files"]]
    return rows, same, removed, defines


# cells by unit from the synthesis kept by module

def read_units(path, macros, what):
    text = read_file(path, what)
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        title, _, body = block.partition("\n")
        name = title.strip().strip("=").strip()
        if name == "design hierarchy":
            continue
        own = re.search(r"^\s*(\d+)\s+([\d.]+)\s+cells\s*$", body, re.M)
        if not own:
            fail(f"{what} {path}: module {name} has no cells line")
        cells, area = int(own.group(1)), float(own.group(2))
        for count, cell_area, master in re.findall(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", body, re.M):
            if master in macros:
                cells -= int(count)
                area -= float(cell_area)
        subs = {}
        tail = body.split("submodules", 1)
        if len(tail) == 2:
            for count, sub in re.findall(r"^\s*(\d+)\s+-\s+(\S+)\s*$", tail[1].split("Chip area")[0], re.M):
                subs[sub] = int(count)
        modules[name] = {"cells": cells, "area": area, "subs": subs}
    if "snap_cycler" not in modules:
        fail(f"{what} {path}: no module snap_cycler")

    def total(name, depth=0):
        if name not in modules:
            fail(f"{what} {path}: submodule {name} is not in the report")
        if depth > 20:
            fail(f"{what} {path}: hierarchy deeper than 20 at {name}")
        module = modules[name]
        cells, area = module["cells"], module["area"]
        for sub, count in module["subs"].items():
            sub_cells, sub_area = total(sub, depth + 1)
            cells += count * sub_cells
            area += count * sub_area
        return cells, area

    units = {"top level": [1, modules["snap_cycler"]["cells"], modules["snap_cycler"]["area"]]}
    for sub, count in modules["snap_cycler"]["subs"].items():
        cells, area = total(sub)
        unit = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", sub)
        entry = units.setdefault(unit, [0, 0, 0.0])
        entry[0] += count
        entry[1] += count * cells
        entry[2] += count * area
    return units


# utilization

def row_area(layout):
    total = 0.0
    units = None
    with open(layout) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
            if found:
                if not units:
                    fail(f"{layout}: ROW before UNITS DISTANCE MICRONS")
                total += int(found.group(1)) * int(found.group(2)) / units * floorplan.SITE[1]
            if line.startswith("COMPONENTS"):
                break
    if not total:
        fail(f"{layout}: no ROW statements")
    return total


def layout_outline(layout):
    units = die = pins = None
    with open(layout) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
            found = re.match(r"PINS (\d+) ;", line)
            if found:
                pins = int(found.group(1))
                break
    if not (units and die and pins):
        fail(f"{layout}: no UNITS, DIEAREA or PINS in the header")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, pins


# clock arrival by group

MACRO_CLOCK_LINE = re.compile(r"macro clock (\S+)\s+(-?[\d.]+) ps, target\s+(-?[\d.]+)$")
TOLERANCE_LINE = re.compile(r"macro clock aim ([\d.]+) ps, (\d+) beyond it$")
CLOCK_LINE = re.compile(r"group (\S+)\s+(.+?)\s+(slow|fast)\s+(\d+) sinks\s+insertion\s+(-?[\d.]+) to\s+(-?[\d.]+) ps, "
                        r"mean\s+(-?[\d.]+), spread\s+(-?[\d.]+)$")


def read_clock_groups(path, what):
    groups = {}
    macros = []
    tolerance = None
    for number_, line in enumerate(read_file(path, what).splitlines(), 1):
        if not line.strip():
            continue
        found = MACRO_CLOCK_LINE.match(line.strip())
        if found:
            macros.append((found.group(1), float(found.group(2)), float(found.group(3))))
            continue
        found = TOLERANCE_LINE.match(line.strip())
        if found:
            tolerance = (float(found.group(1)), int(found.group(2)))
            continue
        found = CLOCK_LINE.match(line.strip())
        if not found:
            fail(f"{what} {path}: line {number_} not understood: {line.strip()[:80]}")
        clock, group, corner, count = found.group(1), found.group(2).strip(), found.group(3), int(found.group(4))
        low, high, mean, spread = (float(value) for value in found.groups()[4:])
        if count and not (low <= mean + 0.05 and mean <= high + 0.05 and abs(high - low - spread) < 0.15):
            fail(f"{what} {path}: line {number_}: insertion {low} to {high}, mean {mean}, spread {spread} disagree")
        groups[(clock, group, corner)] = (count, mean, spread, low, high)
    for clock in ("clk", "axi_clk"):
        for corner in ("slow", "fast"):
            for group in REQUIRED_CLOCK_GROUPS:
                if (clock, group, corner) not in groups:
                    fail(f"{what} {path}: no line for {clock} {group} at the {corner} corner")
            ports = groups[(clock, "ports all", corner)][0]
            others = groups[(clock, "other registers", corner)][0]
            every = groups[(clock, "all registers", corner)][0]
            if ports + others != every or not ports < every:
                fail(f"{what} {path}: {clock} at {corner}: {ports} port registers and {others} others "
                     f"against {every} registers")
            for edge in ("north", "south", "west", "east"):
                entry = groups.get((clock, f"ports {edge}", corner))
                if entry and entry[0] > ports:
                    fail(f"{what} {path}: {clock} {edge} port registers outnumber all port registers")
    if macros and tolerance is None:
        fail(f"{what} {path}: macro clock pins without a tolerance line")
    groups["macro clocks"] = (macros, tolerance)
    return groups


# global route

def read_congestion(path, what):
    text = read_file(path, what)
    header = re.search(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total (?:Overflow|Congestion)\s*$",
                       text, re.M)
    if not header:
        fail(f"{what} {path}: no congestion table")
    table = {}
    for line in text[header.end():].splitlines()[1:]:
        if line.startswith("---"):
            continue
        found = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if not found:
            break
        layer = found.group(1)
        table[layer] = {"usage": float(found.group(4)), "overflow": int(found.group(7))}
        if layer == "Total":
            break
    if "Total" not in table:
        fail(f"{what} {path}: the congestion table has no Total row")
    length = re.findall(r"Total wirelength: ([\d.]+) um", text)
    if not length:
        fail(f"{what} {path}: no global route wire length")
    table["wire_length"] = float(length[-1])
    return table


# formatting

def table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[index])) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def attempt(function, *args):
    try:
        return function(*args)
    except Missing as missing:
        return str(missing)


def signed_ps(ns):
    return f"{1000 * ns:+.1f} ps"


def change(old, new, digits=0):
    if not isinstance(old, (int, float)) or not isinstance(new, (int, float)):
        return ""
    difference = new - old
    text = f"{difference:+,.{digits}f}"
    return text + (f" ({100 * difference / old:+.1f}%)" if old else "")


# sections

SLACK_TEXT = re.compile(r"^(-?[\d.]+(?:e-?\d+)?) ns \(at least (-?[\d.]+)\), (.+?)"
                        r"(?:; (\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all)?$")


def slack_items(revision):
    found = {}
    for name, item in revision.items("slack").items():
        parts = name.split("/")
        if len(parts) != 3:
            fail(f"{revision.label} run {revision.run}: slack item {name} not understood")
        match = SLACK_TEXT.match(item["text"].strip())
        if not match:
            fail(f"{revision.label} run {revision.run}: slack item {name} not understood: {item['text'][:80]}")
        found[tuple(parts)] = {"slack": float(match.group(1)), "path": match.group(3),
                               "missing": match.group(4), "endpoints": match.group(5), "total": match.group(6),
                               "status": item.get("status")}
    return found


def worst_of_class(items, kind):
    entries = [(entry["slack"], mode, corner, entry) for (name, mode, corner), entry in items.items() if name == kind]
    if not entries:
        return None
    return min(entries, key=lambda entry: entry[0])


def timing_section(base, trailer):
    lines = ["Timing\n------\n\n"]
    found = {}
    for revision in (base, trailer):
        try:
            found[revision.label] = slack_items(revision)
        except Missing as missing:
            found[revision.label] = str(missing)
    lines.append("The worst path of each class of sign-off's slack check, over both modes and the three corners:\n\n")
    rows = []
    for kind, title in SLACK_CLASSES:
        row = [title]
        for revision in (base, trailer):
            items = found[revision.label]
            if isinstance(items, str):
                row += [items, ""]
                continue
            worst = worst_of_class(items, kind)
            if worst is None:
                fail(f"{revision.label} run {revision.run}: the slack check has no {kind} item")
            slack, mode, corner, entry = worst
            row += [f"{signed_ps(slack)}, {mode} {corner}", f"``{entry['path']}``"]
        rows.append(row)
    lines.append(table(["class", f"base ({base.run})", "path", f"trailer ({trailer.run})", "path"], rows))
    lines.append("\nSetup and hold slack by mode and corner:\n\n")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for revision in (base, trailer):
                items = found[revision.label]
                for kind in ("setup", "hold"):
                    if isinstance(items, str):
                        row.append(items)
                    elif (kind, mode, corner) not in items:
                        fail(f"{revision.label} run {revision.run}: no {kind} slack for {mode} {corner}")
                    else:
                        row.append(signed_ps(items[(kind, mode, corner)]["slack"]))
            rows.append(row)
    lines.append(table(["mode", "corner", "base setup", "base hold", "trailer setup", "trailer hold"], rows))
    misses = []
    for revision in (base, trailer):
        items = found[revision.label]
        if isinstance(items, str):
            continue
        for (kind, mode, corner), entry in sorted(items.items()):
            if entry["missing"]:
                misses.append(f"In run ``{revision.run}`` the {kind.replace('_', ' ')} check at {mode} {corner} "
                              f"misses on {int(entry['missing']):,} of {int(entry['endpoints']):,} endpoints, "
                              f"by {1000 * float(entry['total']):.1f} ps in all.")
    if misses:
        lines.append("\n" + " ".join(misses) + "\n")
    lines.append("\nPaths that touch a macro rest on the kit's typical-only macro timing and are estimates.\n\n")
    return "".join(lines)


def clock_section(base, trailer):
    groups = {}
    for revision in (base, trailer):
        try:
            path = revision.flow_file(f"{REPORTS}/clock_groups.rpt", "clock group report")
            groups[revision.label] = read_clock_groups(path, f"{revision.label} clock groups")
        except Missing as missing:
            groups[revision.label] = str(missing)
    lines = ["Clock trees\n-----------\n\n",
             "Insertion delay by group of sinks, as mean and spread (latest less earliest) in ps, from "
             "``make clock-groups`` on each final layout with its extracted wires:\n\n"]
    rows = []
    for clock in ("clk", "axi_clk"):
        for group in CLOCK_GROUPS:
            row = [f"``{clock}``", group]
            present = False
            for corner in ("slow", "fast"):
                for revision in (base, trailer):
                    found = groups[revision.label]
                    if isinstance(found, str):
                        row.append(found)
                        continue
                    entry = found.get((clock, group, corner))
                    if entry is None:
                        row.append("no group")
                    elif entry[0] == 0:
                        row.append("no sinks")
                    else:
                        present = True
                        row.append(f"{entry[1]:.1f} / {entry[2]:.1f} ({entry[0]:,})")
            if present:
                rows.append(row)
    lines.append(table(["clock", "group", f"slow, base ({base.run})", f"slow, trailer ({trailer.run})",
                        f"fast, base ({base.run})", f"fast, trailer ({trailer.run})"], rows))
    lines.append("\nThe count of sinks is in parentheses. Groups without sinks are left out.\n\n")

    rows = []
    for clock in ("clk", "axi_clk"):
        for corner in ("slow", "fast"):
            row = [f"``{clock}``", corner]
            for revision in (base, trailer):
                found = groups[revision.label]
                if isinstance(found, str):
                    row.append(found)
                    continue
                _, _, _, low, high = found[(clock, "ports all", corner)]
                mean = found[(clock, "all registers", corner)][1]
                row.append(f"{max(mean - low, high - mean):.1f}")
            rows.append(row)
    lines.append("The port registers' farthest arrival from the mean arrival of all registers of their clock, in ps, "
                 "against sign-off's limit of 5% of the period:\n\n")
    lines.append(table(["clock", "corner", f"base ({base.run})", f"trailer ({trailer.run})"], rows))
    notes = []
    for revision in (base, trailer):
        found = groups[revision.label]
        if isinstance(found, str) or not found["macro clocks"][0]:
            continue
        macros, (tolerance, beyond) = found["macro clocks"]
        worst = max(abs(latency - target) for _, latency, target in macros)
        notes.append(f"In run ``{revision.run}`` the {len(macros)} macro clock pins lie within {worst:.1f} ps of "
                     f"their targets, {beyond} of them beyond the flow's aim of {tolerance:.1f} ps (the clock group check allows 30 ps).")
    if notes:
        lines.append("\n" + " ".join(notes) + "\n")
    return "".join(lines) + "\n"


def macro_power(limits):
    try:
        settings = tomllib.loads(read_file(limits, "limits"))
    except tomllib.TOMLDecodeError as error:
        fail(f"{limits}: not TOML ({error})")
    added = (settings.get("power") or {}).get("macro_mw")
    if not isinstance(added, dict) or not added:
        fail(f"{limits}: no [power] macro_mw")
    return " and ".join(f"{number(value, f'{limits}: macro_mw of {name}')} mW for each ``{name}``"
                        for name, value in sorted(added.items()))


def ir_power_section(base, trailer, limits):
    added = macro_power(limits)
    def drops(revision):
        found = {}
        for name, item in revision.items("ir").items():
            match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
            if not match:
                fail(f"{revision.label} run {revision.run}: IR item {name} not understood: {item['text'][:80]}")
            found[name] = f"{float(match.group(1)):.2f}% ({float(match.group(3)):.2f} mV), limit {match.group(2)}%"
        for rail in ("drop/VDD", "drop/VSS"):
            if rail not in found:
                fail(f"{revision.label} run {revision.run}: the IR check has no {rail} item")
        return found

    rows = []
    values = {}
    for revision in (base, trailer):
        values[revision.label] = attempt(drops, revision)
    for rail in ("VDD", "VSS"):
        row = [f"static drop, ``{rail}``"]
        for revision in (base, trailer):
            found = values[revision.label]
            row.append(found if isinstance(found, str) else found[f"drop/{rail}"])
        rows.append(row + [""])
    for name, title in (("power_mw", "total power"), ("internal_power_mw", "internal"),
                        ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage"),
                        ("clock_power_mw", "clock network"), ("macro_power_mw", "macros")):
        figures = [attempt(revision.figure, "power", name) for revision in (base, trailer)]
        rows.append([title] + [value if isinstance(value, str) else f"{value:.1f} mW" for value in figures]
                    + [change(figures[0], figures[1], 1)])
    return ("IR drop and power\n-----------------\n\n"
            "Sign-off's static drop, counted from the block's M9 supply pins, and its power on the sustained "
            "workload at TT in functional mode:\n\n"
            + table(["figure", f"base ({base.run})", f"trailer ({trailer.run})", "change"], rows)
            + f"\nSign-off counts each macro at the power of its typical-only Liberty view plus {added}, which the "
              f"limits file adds, so the drop and power are estimates.\n\n")


def wiring_section(base, trailer):
    rows = []
    figures = {}
    for name, title, unit in (("wire_length_um", "routed wire length", "um"), ("vias", "vias", "")):
        values = [attempt(revision.figure, "routing", name) for revision in (base, trailer)]
        rows.append([title] + [value if isinstance(value, str) else f"{value:,.0f} {unit}".strip()
                               for value in values] + [change(values[0], values[1])])
    for layer in LAYERS:
        values = [attempt(revision.figure, "routing", f"wire_length_{layer}_um") for revision in (base, trailer)]
        rows.append([f"wire length on {layer}"] + [value if isinstance(value, str) else f"{value:,.0f} um"
                                                   for value in values] + [change(values[0], values[1])])
    for revision in (base, trailer):
        try:
            path = revision.flow_file(f"{RESULTS}/base/5_1_grt.log", "global route log")
            figures[revision.label] = read_congestion(path, f"{revision.label} global route")
        except Missing as missing:
            figures[revision.label] = str(missing)

    def route_figure(revision, layer, key):
        found = figures[revision.label]
        if isinstance(found, str):
            return found
        if layer not in found:
            fail(f"{revision.label}: the congestion table has no row {layer}")
        return found[layer][key]

    values = [figures[revision.label] if isinstance(figures[revision.label], str)
              else figures[revision.label]["wire_length"] for revision in (base, trailer)]
    rows.append(["global route wire length"] + [value if isinstance(value, str) else f"{value:,.0f} um"
                                                for value in values] + [change(values[0], values[1])])
    values = [route_figure(revision, "Total", "overflow") for revision in (base, trailer)]
    rows.append(["global route overflow, tracks"] + [value if isinstance(value, str) else f"{value:,}"
                                                     for value in values] + [change(values[0], values[1])])
    for layer in ["Total"] + list(LAYERS):
        values = [route_figure(revision, layer, "usage") for revision in (base, trailer)]
        title = "global route usage" if layer == "Total" else f"global route usage, {layer}"
        rows.append([title] + [value if isinstance(value, str) else f"{value:.1f}%" for value in values]
                    + [change(values[0], values[1], 1).split(" (")[0] + (" points" if not any(
                        isinstance(value, str) for value in values) else "")])
    return ("Wiring and congestion\n---------------------\n\n"
            "Routed figures are sign-off's routing check; global route figures are the flow's, before detailed "
            "routing, where overflow counts the tracks by which gcell edges exceed their adjusted capacity.\n\n"
            + table(["figure", f"base ({base.run})", f"trailer ({trailer.run})", "change"], rows) + "\n")


def frozen_section(base, trailer, match_log):
    outlines = {revision.label: layout_outline(revision.flow / "final/snap_cycler.def") for revision in (base, trailer)}
    width, height, pins = outlines["base"]
    other = outlines["trailer"]
    lines = ["Pins, outline and macros\n------------------------\n\n"]
    same = (abs(width - other[0]) < 1e-6 and abs(height - other[1]) < 1e-6 and pins == other[2])
    lines.append(f"The final layout of run ``{base.run}`` has a die of {width:.2f} x {height:.2f} um and "
                 f"{pins:,} pins, "
                 f"and that of run ``{trailer.run}`` {other[0]:.2f} x {other[1]:.2f} um and {other[2]:,} pins"
                 f"{'' if same else ', which differ'}. ")
    try:
        frozen = trailer.check("frozen")
        if frozen["status"] not in ("pass", "fail"):
            fail(f"trailer run {trailer.run}: the frozen check ends {frozen['status']}")
        items = frozen.get("items") or []
        if not items:
            fail(f"trailer run {trailer.run}: the frozen check has no items")
        names = [item["name"].replace("_", " ") for item in items]
        kept = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        failed = [f"{item['name']}: {item['text']}" for item in items if item.get("status") != "pass"]
        if frozen["status"] == "pass" and not failed:
            lines.append(f"The frozen check of the trailer's sign-off configuration passes in run ``{trailer.run}`` "
                         f"on {kept}, against the base revision's final layout. ")
        else:
            lines.append(f"The frozen check of the trailer's sign-off configuration fails in run ``{trailer.run}``: "
                         + "; ".join(failed) + ". ")
    except Missing:
        lines.append(f"The frozen check of the trailer's sign-off configuration was not run in ``{trailer.run}``. ")
    log = Path(match_log)
    stages = [revision.flow / "orfs/results/asap7/snap_cycler/eco/6_final.def" for revision in (base, trailer)]
    if not log.is_file() or log.stat().st_size == 0:
        if not trailer.draft:
            fail(f"no log of the macro-place match check ({log}); run make macro-match")
        lines.append(f"The macro-place match check (``make macro-match``) has no log in ``{log}``.")
    elif any(log.stat().st_mtime < stage.stat().st_mtime for stage in stages):
        fail(f"{log} is older than a final layout; run make macro-match again")
    else:
        text = log.read_text()
        counts = {kind: re.search(rf"^MATCH {kind}: (\d+) in the start layout, (\d+) differences?$", text, re.M)
                  for kind in ("macros", "supply pins")}
        verdict = re.findall(r"^MATCH (PASS|FAIL)$", text, re.M)
        if not all(counts.values()) or len(verdict) != 1:
            fail(f"{log}: no counts of macros and supply pins, or no single verdict")
        macros, supply = counts["macros"], counts["supply pins"]
        outcome = "passes" if verdict[0] == "PASS" else "fails"
        lines.append(f"The macro-place match check (``make macro-match``) {outcome}"
                     f" on these layouts: {macros.group(2)} of the base's {macros.group(1)} macros and "
                     f"{supply.group(2)} of its {supply.group(1)} supply pins differ in the trailer revision.")
        if verdict[0] != "PASS":
            faults = re.findall(r"^MATCH (?:macro|supply pin) .*$", text, re.M)
            lines.append(" " + " ".join(faults[:5]))
    return "".join(lines) + "\n\n"


def units_section(base, trailer, units_run, macros, changed):
    units = {revision.label: read_units(revision.units, macros, f"{revision.label} cells by module")
             for revision in (base, trailer)}
    rows = []
    totals = {label: [0, 0.0] for label in units}
    order = sorted(set(units["base"]) | set(units["trailer"]),
                   key=lambda name: -max(units[label].get(name, [0, 0, 0.0])[2] for label in units))
    for name in order:
        base_entry = units["base"].get(name)
        trailer_entry = units["trailer"].get(name)
        if (base_entry or trailer_entry)[1] == 0 and (trailer_entry or base_entry)[1] == 0:
            continue
        row = [name if name == "top level" else f"``{name}``",
               str((base_entry or trailer_entry)[0]) if name != "top level" else ""]
        for label, entry in (("base", base_entry), ("trailer", trailer_entry)):
            if entry:
                row += [f"{entry[1]:,}", f"{entry[2]:,.1f}"]
                totals[label][0] += entry[1]
                totals[label][1] += entry[2]
            else:
                row += ["none", "none"]
        row.append(change(base_entry[1] if base_entry else 0, trailer_entry[1] if trailer_entry else 0)
                   if base_entry else "added")
        row.append("changed" if (name == "top level" and "snap_cycler" in changed) or name in changed else "same")
        rows.append(row)
    rows.append(["total", "", f"{totals['base'][0]:,}", f"{totals['base'][1]:,.1f}", f"{totals['trailer'][0]:,}",
                 f"{totals['trailer'][1]:,.1f}", change(totals["base"][0], totals["trailer"][0]), ""])
    return ("Cells and area by unit\n----------------------\n\n"
            f"Standard cells and their area (um2, before the scan swap) by unit, from the synthesis kept by module "
            f"(``make synth-by-module``) of both revisions in run ``{units_run}``. Macros are left out. A build "
            f"kept by module optimizes no logic across units, so its totals lie above the flat synthesis that the "
            f"layout is made from. The last column tells whether the unit's own RTL differs between the revisions "
            f"(a unit's submodules are counted into it). Units whose RTL is the same come out of the two builds "
            f"with different counts too, and this note does not attribute those differences.\n\n"
            + table(["unit", "instances", "base cells", "base area", "trailer cells", "trailer area",
                     "change in cells", "RTL"], rows) + "\n")


def utilization_section(base, trailer):
    areas = floorplan.read_cell_areas(check_floorplan.liberty_files())
    rows = []
    starting = {}
    for revision in (base, trailer):
        area, count = floorplan.standard_cell_area(floorplan.read_instances(revision.netlist), areas)
        rows_area = row_area(revision.flow / "final/snap_cycler.def")
        starting[revision.label] = (area, count, rows_area)
    rows.append(["synthesized cells"] + [f"{starting[label][1]:,}" for label in ("base", "trailer")]
                + [change(starting["base"][1], starting["trailer"][1])])
    rows.append(["synthesized area, scan flip-flops counted"]
                + [f"{starting[label][0]:,.0f} um2" for label in ("base", "trailer")]
                + [change(starting["base"][0], starting["trailer"][0])])
    rows.append(["usable rows"] + [f"{starting[label][2]:,.0f} um2" for label in ("base", "trailer")] + [""])
    rows.append(["starting utilization"] + [f"{100 * starting[label][0] / starting[label][2]:.1f}%"
                                            for label in ("base", "trailer")] + [""])
    for name, title, unit in (("placed_cells", "placed cells", ""),
                              ("cell_area_um2", "placed standard-cell area", "um2"),
                              ("utilisation_pct", "sign-off utilisation, macros counted", "%")):
        values = [attempt(revision.figure, "placement", name) for revision in (base, trailer)]
        text = []
        for value in values:
            if isinstance(value, str):
                text.append(value)
            elif unit == "%":
                text.append(f"{value:.1f}%")
            else:
                text.append(f"{value:,.0f} {unit}".strip())
        rows.append([title] + text + [change(values[0], values[1]) if unit != "%" else ""])
    return ("Utilization\n-----------\n\n"
            "Starting utilization is the synthesized standard-cell area, every flip-flop counted as its scan "
            f"flip-flop, over the rows of the final layout (runs ``{base.run}`` and ``{trailer.run}``). The "
            "placed figures are sign-off's placement check.\n\n"
            + table(["figure", f"base ({base.run})", f"trailer ({trailer.run})", "change"], rows) + "\n")


def rtl_section(base_design, trailer_design):
    rows, same, removed, defines = rtl_changes(base_design, trailer_design)
    text = ("RTL\n---\n\n"
            f"The trailer revision is built from ``{trailer_design}``, which defines "
            + ", ".join(f"``{define}``" for define in defines)
            + f", and the base from ``{base_design}``. The files that differ between the revisions:\n\n"
            + table(["file", "module", "difference"], rows)
            + f"\nThe other {same} files are elaborated alike in both revisions.")
    if removed:
        text += " The trailer revision leaves out " + ", ".join(f"``{path}``" for path in removed) + "."
    return text + "\n\n", {row[1].strip("`") for row in rows}


def write_note(options):
    base = Revision("base", options.base_run, options.base_report, options.base_flow, options.base_netlist,
                    options.base_units, options.draft)
    trailer = Revision("trailer", options.trailer_run, options.trailer_report, options.trailer_flow,
                       options.trailer_netlist, options.trailer_units, options.draft)
    if not options.draft:
        check_run_names([options.base_run, options.trailer_run, options.units_run], options.runs)
    for revision in (base, trailer):
        tie_inputs(revision)
    macros = json.loads(read_file(options.base_design, "base design")).get("macros") or []
    if not macros:
        fail(f"{options.base_design} names no macros")

    command = " ".join(shlex.quote(word) for word in ["python3", "flow/drop_note.py"] + sys.argv[1:])
    title = "Trailer revision against the base"
    text = [title + "\n" + "=" * len(title) + "\n\n"]
    if options.draft:
        text.append("**Draft.** Some checks were not run in the runs named below, and their cells say so.\n\n")
    text.append(f"The trailer revision adds a trailer beat to every snapshot, in the outline, pins and macro places "
                f"of the base. This note gives what it changes. Base figures come from run ``{base.run}`` and "
                f"trailer figures from run ``{trailer.run}``, each a sign-off of one final layout together with the "
                f"flow's reports of that layout. This file is generated by ``flow/drop_note.py`` "
                f"(``make drop-note``) and is not edited by hand. It was written by:\n\n"
                f".. code-block:: text\n\n   {command}\n\n")
    rtl_text, changed = rtl_section(options.base_design, options.trailer_design)
    text.append(rtl_text)
    text.append(units_section(base, trailer, options.units_run, macros, changed))
    text.append(utilization_section(base, trailer))
    text.append(timing_section(base, trailer))
    text.append(clock_section(base, trailer))
    text.append(ir_power_section(base, trailer, options.limits))
    text.append(wiring_section(base, trailer))
    text.append(frozen_section(base, trailer, options.match_log))
    return "".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base-run", required=True)
    parser.add_argument("--base-report", nargs="+", required=True)
    parser.add_argument("--trailer-run", required=True)
    parser.add_argument("--trailer-report", nargs="+", required=True)
    parser.add_argument("--units-run", required=True)
    parser.add_argument("--base-flow", default="build/flow")
    parser.add_argument("--trailer-flow", default="build/trailer/flow")
    parser.add_argument("--base-netlist", default="build/synth/snap_cycler.v")
    parser.add_argument("--trailer-netlist", default="build/trailer/synth/snap_cycler.v")
    parser.add_argument("--base-design", default="design.json")
    parser.add_argument("--trailer-design", default="designs/snap_cycler_trailer.json")
    parser.add_argument("--base-units", default="build/synth/by_module/cell_usage.rpt")
    parser.add_argument("--trailer-units", default="build/trailer/synth/by_module/cell_usage.rpt")
    parser.add_argument("--match-log", default="build/trailer/checks/match/run.log")
    parser.add_argument("--limits", default="signoff/snap_cycler.limits.toml")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--out", default="doc/trailer_changes.rst")
    parser.add_argument("--draft", action="store_true")
    options = parser.parse_args()
    if options.draft and Path(options.out).resolve().parent == Path("doc").resolve():
        print("drop_note: FAIL a draft is not written into doc/; give --out", file=sys.stderr)
        return 1
    try:
        note = write_note(options)
    except NoteError as error:
        print(f"drop_note: FAIL {error}", file=sys.stderr)
        return 1
    except (OSError, UnicodeDecodeError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"drop_note: FAIL {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    Path(options.out).write_text(note)
    print(f"drop_note: wrote {options.out}{' (draft)' if options.draft else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
