#!/usr/bin/env python3
"""Timing and drop reports of one revision's hand-off.

  handoff_report.py timing --work DIR --title TEXT --mode MODE.. --corner CORNER.. --out FILE
  handoff_report.py ir --run DIR --config TOML --top NAME --def FILE --title TEXT --out FILE

Timing sessions of flow/handoff_timing.tcl are read from DIR/MODE_CORNER. The drop report hands over the ir check
of the sign-off run in DIR, whose configuration must be TOML and whose DEF must be FILE, and copies the run's
voltage files beside the report. A missing file, check, figure or section, or a line that cannot be read, stops
the report with an error.
"""

import argparse
import fnmatch
import hashlib
import json
import re
import shutil
import sys
import tomllib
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


# drop, handed over from sign-off's ir check

DROP_TEXT = re.compile(r"(?P<percent>[\d.]+) % \(at most (?P<limit>[\d.]+)\), (?P<millivolts>[\d.]+) mV "
                       r"at (?P<instance>\S+) \((?P<x>-?[\d.]+), (?P<y>-?[\d.]+)\)")
POWER_TEXT = re.compile(r"(?P<milliwatts>[\d.]+) mW on the run (?P<workload>\S+), mode (?P<mode>\S+), "
                        r"corner (?P<corner>\S+)")
RAILS = ("VDD", "VSS")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path}: {error}") from None


def read_config(path):
    """name, DEF and added macro power of a sign-off configuration"""
    config = read_toml(path)
    included = read_toml(config["include"]) if "include" in config else {}
    variables = {**included.get("vars", {}), **config.get("vars", {})}
    layout = {**included.get("files", {}), **config.get("files", {})}.get("def")
    if not layout:
        raise ReportError(f"{path} names no DEF")

    def variable(found):
        if found.group(1) not in variables:
            raise ReportError(f"{path}: DEF {layout} uses an unknown variable {found.group(1)}")
        return variables[found.group(1)]

    macro_power = {**included.get("power", {}).get("macro_mw", {}), **config.get("power", {}).get("macro_mw", {})}
    for macro, value in macro_power.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise ReportError(f"{path}: macro_mw of {macro} is no number")
    return config.get("name", Path(path).stem), re.sub(r"\$(\w+)", variable, layout), macro_power


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def passed_check(report, name, where):
    check = report["checks"].get(name)
    if not isinstance(check, dict):
        reason = " (not run)" if name in (report.get("not_run") or []) else ""
        raise ReportError(f"{where}: no {name} check{reason}")
    if check.get("status") != "pass":
        raise ReportError(f"{where}: the {name} check did not pass (status {check.get('status')})")
    items = {}
    for item in check.get("items") or []:
        if not isinstance(item, dict) or not isinstance(item.get("text"), str):
            raise ReportError(f"{where}: {name} item without its text")
        if item.get("status") != "pass":
            raise ReportError(f"{where}: {name} item {item.get('name')} did not pass (status {item.get('status')})")
        items[item.get("name")] = item["text"]
    return items, check.get("notes") or []


def ir_report(options):
    run = Path(options.run)
    where = run / "report.json"
    if not run.is_dir():
        raise ReportError(f"no sign-off run folder {run}")
    try:
        report = json.loads(read_text(where))
    except json.JSONDecodeError as error:
        raise ReportError(f"{where} is not JSON: {error}") from None
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{where} holds no checks")

    # the run must be of this revision's configuration and of the DEF in this hand-off
    name, layout, macro_power = read_config(options.config)
    if report.get("name") != name:
        raise ReportError(f"{where} is a run of configuration {report.get('name')}, not {name} ({options.config})")
    if report.get("top") != options.top:
        raise ReportError(f"{where} is a run of top {report.get('top')}, not {options.top}")
    digest = (report.get("inputs") or {}).get(layout)
    if not digest:
        raise ReportError(f"{where} gives no digest of {layout}")
    if sha256(options.layout) != digest:
        raise ReportError(f"{options.layout} is not the layout that the run checked as {layout}")

    drops, ir_notes = passed_check(report, "ir", where)
    rows = []
    for item, text in drops.items():
        found = DROP_TEXT.fullmatch(text)
        if not str(item).startswith("drop/") or not found:
            raise ReportError(f"{where}: ir item {item} not understood: {text[:80]}")
        rows.append([item.split("/", 1)[1], found["percent"], found["limit"], found["millivolts"], found["instance"],
                     found["x"], found["y"]])
    for rail in RAILS:
        if f"drop/{rail}" not in drops:
            raise ReportError(f"{where}: the ir check has no drop/{rail} item")
    totals, power_notes = passed_check(report, "power", where)
    power = POWER_TEXT.fullmatch(totals.get("total", ""))
    if not power:
        raise ReportError(f"{where}: power item total not understood: {totals.get('total', 'missing')[:80]}")

    # sign-off's voltage at every cell supply pin goes beside the report
    out = Path(options.out)
    voltages = []
    for rail in RAILS:
        source = run / "ir" / f"{rail}.voltage.csv"
        if not source.is_file() or not source.stat().st_size:
            raise ReportError(f"no file {source}")
        voltages.append((source, out.parent / f"{options.top}_{rail}.voltage.csv"))

    added = " and ".join(f"{value:g} mW for each {macro}" for macro, value in sorted(macro_power.items()))
    lines = [options.title, "",
             "The drop is that of the ir check of the sign-off run below. Its cell currents come from the workload "
             "run at the workload's own switching activity, and each macro draws the power of its Liberty view plus "
             f"{added or 'nothing'}, as the configuration gives them.", ""]
    lines += table(["item", "value"], [
        ["sign-off run folder", str(run)],
        ["configuration", f"{name} ({options.config}), verdict {report.get('verdict')}, "
                          f"sign-off {report.get('version')}"],
        ["layout", f"the run checked {Path(options.layout).name} of this set as {layout} (sha256 {digest[:16]})"],
        ["power", f"{power['milliwatts']} mW on the run {power['workload']}, mode {power['mode']}, "
                  f"corner {power['corner']}"],
    ])
    lines += [""]
    lines += table(["rail", "drop (%)", "limit (%)", "drop (mV)", "worst point", "x (um)", "y (um)"], rows)
    lines += ["", "Notes of the run's ir and power checks:", ""]
    lines += [f"  {note}" for note in ir_notes + power_notes]
    lines += ["", "Sign-off's voltage at every cell supply pin, as the ir check wrote it:", ""]
    lines += [f"  {target.name} ({source.stat().st_size / 1e6:.1f} MB)" for source, target in voltages]
    for source, target in voltages:
        shutil.copyfile(source, target)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    reports = parser.add_subparsers(dest="report", required=True)
    timing = reports.add_parser("timing")
    timing.add_argument("--work", required=True)
    timing.add_argument("--mode", action="append", required=True)
    timing.add_argument("--corner", action="append", required=True)
    drop = reports.add_parser("ir")
    drop.add_argument("--run", required=True)
    drop.add_argument("--config", required=True)
    drop.add_argument("--top", required=True)
    drop.add_argument("--def", dest="layout", required=True)
    for report in (timing, drop):
        report.add_argument("--title", required=True)
        report.add_argument("--out", required=True)
    options = parser.parse_args()

    # a report left from an earlier hand-off must not outlive a failed one
    Path(options.out).unlink(missing_ok=True)
    try:
        lines = timing_report(options) if options.report == "timing" else ir_report(options)
    except (ReportError, OSError) as error:
        print(f"handoff: {options.report} report: {error}", file=sys.stderr)
        return 1
    Path(options.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
