#!/usr/bin/env python3
"""Timing and drop reports of one revision's hand-off, from the sessions of flow/handoff_timing.tcl and
flow/handoff_ir.tcl.

  handoff_report.py timing --work DIR --title TEXT --mode MODE.. --corner CORNER.. --out FILE
  handoff_report.py ir --work DIR --title TEXT --corner CORNER.. --out FILE

Timing sessions are read from DIR/MODE_CORNER, drop sessions from DIR/ir_CORNER. A missing file, figure or
section, or a line that cannot be read, stops the report with an error.
"""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

PORT_GROUPS = [
    ("ingest", ["upd_*"]),
    ("AXI4-Lite", ["s_axi_*"]),
    ("snapshot", ["snap_*"]),
    ("pass-through", ["oe_in[[]*", "oe_out[[]*"]),
    ("scan", ["scan_*", "test_mode"]),
    ("reset", ["rst_n", "axi_rst_n"]),
]
SIDES = ("setup", "hold")


class ReportError(Exception):
    pass


def read_text(path):
    file = Path(path)
    if not file.is_file():
        raise ReportError(f"no file {path}")
    return file.read_text()


def read_table(path, columns):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ReportError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        cells = line.split("\t")
        if len(cells) != len(columns):
            raise ReportError(f"{path}: line {number} has {len(cells)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, cells)))
    return rows


def slack(text, where):
    if text in ("INF", "none", ""):
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: slack '{text}' is no number") from None


def number(value):
    return "-" if value is None else f"{value:.1f}"


def spread(values):
    values = sorted(values)
    if not values:
        return "-"
    if values[0] == values[-1]:
        return f"{values[0]:g}"
    return f"{values[0]:g} to {values[-1]:g}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# constraints as written by the timer

def port_names(text):
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names += group.strip("{}").split()
    return names


def read_budgets(path):
    """{port: {"input"/"output": {"max", "min", "clocks"}, "max_delay": values, "case": values}}"""
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    budgets = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command in ("set_input_delay", "set_output_delay"):
            found = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$", line)
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]]+)\}?\]", line)
            ports = port_names(line)
            if not found or not clock or not ports:
                raise ReportError(f"{path}: line {number}: port delay not understood")
            direction, value, flags = found.groups()
            bounds = [bound for bound in ("max", "min") if f"-{bound}" in flags.split()] or ["max", "min"]
            for port in ports:
                entry = budgets.setdefault(port, {}).setdefault(direction, {"max": set(), "min": set(), "clocks": set()})
                for bound in bounds:
                    entry[bound].add(float(value))
                entry["clocks"].add(clock.group(1))
        elif command == "set_max_delay" and "[get_ports" in line.split("-from", 1)[-1]:
            value = re.search(r"(-?[\d.]+)\s*$", line)
            if not value:
                raise ReportError(f"{path}: line {number}: max delay not understood")
            for port in port_names(line.split("-from", 1)[1]):
                budgets.setdefault(port, {}).setdefault("max_delay", set()).add(float(value.group(1)))
        elif command == "set_case_analysis":
            if len(words) < 3 or not port_names(line):
                raise ReportError(f"{path}: line {number}: case analysis not understood")
            for port in port_names(line):
                budgets.setdefault(port, {}).setdefault("case", set()).add(words[1])
    return budgets


# timing

def port_group(name):
    for group, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    raise ReportError(f"port {name} belongs to no port group")


def read_session(folder):
    summary = {row["side"]: row for row in read_table(folder / "summary.tsv",
                                                        ["side", "worst", "total", "failing", "endpoint"])}
    if set(summary) != set(SIDES):
        raise ReportError(f"{folder}/summary.tsv: sides {sorted(summary)}, not setup and hold")
    pairs = read_table(folder / "clock_pairs.tsv", ["launch", "capture", "side", "slack", "startpoint", "endpoint"])
    ports = read_table(folder / "ports.tsv", ["port", "direction", "setup", "hold"])
    if not ports:
        raise ReportError(f"{folder}/ports.tsv lists no port")
    paths = read_text(folder / "paths.rpt")
    if not paths.strip():
        raise ReportError(f"{folder}/paths.rpt is empty")
    return {"summary": summary, "pairs": pairs, "ports": ports, "paths": paths,
            "budgets": read_budgets(folder / "constraints.sdc")}


def budget_text(entries, direction):
    kept = [entry[direction] for entry in entries if direction in entry]
    maximum = spread(set().union(*(entry["max"] for entry in kept))) if kept else "-"
    minimum = spread(set().union(*(entry["min"] for entry in kept))) if kept else "-"
    clocks = " ".join(sorted(set().union(*(entry["clocks"] for entry in kept)))) if kept else "-"
    notes = []
    bounds = set().union(*(entry.get("max_delay", set()) for entry in entries))
    if bounds:
        notes.append(f"max delay {spread(bounds)}")
    cases = set().union(*(entry.get("case", set()) for entry in entries))
    if cases:
        notes.append(f"held at {'/'.join(sorted(cases))}")
    unconstrained = sum(1 for entry in entries if not entry)
    if unconstrained:
        notes.append(f"{unconstrained} unconstrained")
    return clocks, maximum, minimum, ", ".join(notes)


def timing_report(options):
    work = Path(options.work)
    sessions = {}
    for mode in options.mode:
        for corner in options.corner:
            sessions[mode, corner] = read_session(work / f"{mode}_{corner}")
    port_sets = {frozenset(row["port"] for row in session["ports"]) for session in sessions.values()}
    if len(port_sets) != 1:
        raise ReportError("the sessions list different ports")

    lines = [options.title, ""]
    lines += ["Slack by mode and corner (ps)", ""]
    rows = []
    for (mode, corner), session in sessions.items():
        setup, hold = session["summary"]["setup"], session["summary"]["hold"]
        rows.append([mode, corner, number(slack(setup["worst"], mode)), number(float(setup["total"])),
                     setup["failing"], number(slack(hold["worst"], mode)), number(float(hold["total"])),
                     hold["failing"]])
    lines += table(["mode", "corner", "setup worst", "setup total", "failing", "hold worst", "hold total",
                    "failing"], rows)

    lines += ["", "Worst slack by launching and capturing clock (ps)", ""]
    rows = []
    for (mode, corner), session in sessions.items():
        found = {(row["launch"], row["capture"], row["side"]): row for row in session["pairs"]}
        clocks = sorted({row["launch"] for row in session["pairs"]})
        for launch in clocks:
            for capture in clocks:
                cells = []
                for side in SIDES:
                    if (launch, capture, side) not in found:
                        raise ReportError(f"{mode} {corner}: no {side} entry for {launch} to {capture}")
                    row = found[launch, capture, side]
                    cells += [number(slack(row["slack"], f"{mode} {corner}")), row["endpoint"] or "-"]
                rows.append([mode, corner, launch, capture] + cells)
    lines += table(["mode", "corner", "launch", "capture", "setup", "setup endpoint", "hold", "hold endpoint"], rows)

    for mode in options.mode:
        lines += ["", f"Port budgets in {mode} mode (ps)", "",
                  "Delays are those of the constraints, against the mean clock arrival at the registers. Slack is "
                  "the worst over the group's ports.", ""]
        first = sessions[mode, options.corner[0]]
        members = {}
        for row in first["ports"]:
            members.setdefault((port_group(row["port"]), row["direction"]), []).append(row["port"])
        order = [group for group, _ in PORT_GROUPS]
        rows = []
        for group, direction in sorted(members, key=lambda key: (order.index(key[0]), key[1])):
            ports = members[group, direction]
            budgets = [first["budgets"].get(port, {}) for port in ports]
            clocks, maximum, minimum, notes = budget_text(budgets, direction)
            cells = []
            for side in SIDES:
                for corner in options.corner:
                    values = [slack(row[side], f"{mode} {corner} {row['port']}")
                              for row in sessions[mode, corner]["ports"] if row["port"] in ports]
                    values = [value for value in values if value is not None]
                    cells.append(number(min(values)) if values else "-")
            rows.append([group, direction, len(ports), clocks, maximum, minimum] + cells + [notes])
        lines += table(["group", "direction", "ports", "clock", "max", "min"]
                       + [f"{side} {corner}" for side in SIDES for corner in options.corner] + ["notes"], rows)

    lines += ["", "Worst paths by launching and capturing clock", ""]
    for (mode, corner), session in sessions.items():
        lines += [f"======== {mode} mode, {corner}", session["paths"].rstrip(), ""]
    return lines


# drop

def ir_report(options):
    work = Path(options.work)
    rows = []
    for corner in options.corner:
        folder = work / f"ir_{corner}"
        log = read_text(folder / "session.log")
        blocks = {}
        for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", log, re.S):
            fields = dict(re.findall(r"^([A-Za-z][A-Za-z ]*?)\s*:\s*(\S+)", block, re.M))
            if "Net" not in fields:
                raise ReportError(f"{folder}/session.log: drop report without its net")
            blocks[fields["Net"]] = fields
        supply = None
        for net in ("VDD", "VSS"):
            if net not in blocks:
                raise ReportError(f"{folder}/session.log: no drop report for {net}")
            errors = folder / f"{net}.connection.rpt"
            if errors.is_file() and errors.stat().st_size:
                raise ReportError(f"{corner} {net}: the grid has unconnected shapes, see {errors}")
            fields = blocks[net]
            try:
                if net == "VDD":
                    supply = float(fields["Supply voltage"])
                power = float(fields["Total power"])
                worst = float(fields["Worstcase IR drop"])
                average = float(fields["Average IR drop"])
            except (KeyError, ValueError) as error:
                raise ReportError(f"{folder}/session.log: {net} figure not read: {error}") from None
            with open(folder / f"{net}.voltage.csv", newline="") as file:
                pins = list(csv.DictReader(file))
            if not pins:
                raise ReportError(f"{folder}/{net}.voltage.csv lists no pin")
            try:
                if net == "VDD":
                    pin = min(pins, key=lambda row: float(row["Voltage"]))
                    pin_drop = supply - float(pin["Voltage"])
                else:
                    pin = max(pins, key=lambda row: float(row["Voltage"]))
                    pin_drop = float(pin["Voltage"])
                place = [f"{float(pin['X location']):.2f}", f"{float(pin['Y location']):.2f}", pin["Layer"],
                         pin["Instance"]]
            except (KeyError, ValueError) as error:
                raise ReportError(f"{folder}/{net}.voltage.csv: {error}") from None
            # the worst node of the grid can lie between cell pins
            if abs(pin_drop - worst) > 0.05e-3:
                place[3] += f" (worst cell pin, {pin_drop * 1e3:.2f} mV)"
            rows.append([corner, net, f"{supply:.2f}", f"{power * 1e3:.1f}", f"{worst * 1e3:.2f}",
                         f"{100 * worst / supply:.2f}", f"{average * 1e3:.2f}"] + place)
    lines = [options.title, "",
             "Sources are the rails' M9 pin shapes. Each book bank draws 2.5 mW and each register file 1.2 mW. "
             "Cell power is the timer's estimate at its default activity, not the workload's.", ""]
    lines += table(["corner", "rail", "supply (V)", "power (mW)", "worst drop (mV)", "worst (%)", "average (mV)",
                    "x (um)", "y (um)", "layer", "instance"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", choices=["timing", "ir"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--mode", action="append", default=[])
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.report == "timing" and not options.mode:
        parser.error("timing wants at least one --mode")
    try:
        lines = timing_report(options) if options.report == "timing" else ir_report(options)
    except (ReportError, OSError) as error:
        print(f"handoff: {options.report} report: {error}", file=sys.stderr)
        return 1
    Path(options.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
