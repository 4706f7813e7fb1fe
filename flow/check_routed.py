#!/usr/bin/env python3
"""Slack and router DRC markers of a routed database; a miss passes only where signoff/pending lists it."""

import argparse
import re
import sys

from pending import read_pending

SLACK = re.compile(r"^ROUTED (?P<mode>\S+) (?P<check>setup|hold) (?P<corner>\S+) (?P<slack>-?\d+\.\d+) ps, "
                   r"(?P<failing>\d+) ends failing, worst (?P<end>\S+)$")
MARKER = re.compile(r"^violation type: \S.*$")
MARKER_DETAIL = re.compile(r"^\s+(srcs: .*|bbox = \(.*\) - \(.*\) on Layer \S+|comment: .*)$")
ROUTER_COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
ROUTER_DONE = re.compile(r"\[INFO DRT-0198\] Complete detail routing\.")


def read_slacks(paths, failures):
    slacks = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            failures.append(f"no timing log {path}: {error.strerror}")
            continue
        for line in lines:
            if not line.startswith("ROUTED "):
                continue
            match = SLACK.match(line)
            if not match:
                failures.append(f"unparsed line in {path}: {line}")
                continue
            item = (match["mode"], match["check"], match["corner"])
            if item in slacks:
                failures.append(f"{'/'.join(item)} reported twice")
            slacks[item] = (float(match["slack"]), int(match["failing"]), match["end"])
    return slacks


def read_markers(report, log, failures):
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        failures.append(f"no router DRC report {report}: {error.strerror}")
        return None
    markers = 0
    for line in lines:
        if MARKER.match(line):
            markers += 1
        elif line.strip() and not MARKER_DETAIL.match(line):
            failures.append(f"unparsed line in {report}: {line}")
            return None

    try:
        text = open(log).read()
    except OSError as error:
        failures.append(f"no router log {log}: {error.strerror}")
        return None
    counts = ROUTER_COUNT.findall(text)
    if not counts or not ROUTER_DONE.search(text):
        failures.append(f"{log} holds no finished detailed route with a violation count")
        return None
    if int(counts[-1]) != markers:
        failures.append(f"the router's last count ({counts[-1]}) differs from the {markers} markers of {report}")
        return None
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="logs of the timing sessions")
    parser.add_argument("--drc", nargs=3, action="append", required=True, metavar=("STEP", "REPORT", "LOG"),
                        help="a routing step, its DRC report and its log")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    failures = []
    # rows keyed routed/REVISION/MODE/CHECK/CORNER or routed/REVISION/drc/STEP
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"ROUTED no pending list {args.pending}: {error.strerror}")
        print("ROUTED FAIL")
        return 1
    # a row of this revision under which nothing fails must be removed, so it fails the check
    prefix = f"routed/{args.revision}/"
    unused = {key for key in pending if key.startswith(prefix)}

    def judge(key, missed, text):
        if not missed:
            print(f"ROUTED {text}")
            return
        unused.discard(key)
        if key in pending and pending[key][0]:
            print(f"ROUTED {text}, listed as {key}: {pending[key][0]}")
        else:
            print(f"ROUTED {text}, not listed")
            failures.append(f"{key} is missed and {args.pending} does not list it")

    slacks = read_slacks(args.timing, failures)
    for mode in args.modes:
        for check in ("setup", "hold"):
            for corner in args.corners:
                item = (mode, check, corner)
                if item not in slacks:
                    failures.append(f"no {check} slack of mode {mode} at {corner}")
                    continue
                slack, failing, end = slacks[item]
                judge(prefix + "/".join(item), slack < 0,
                      f"{mode} {check} {corner}: {slack:+.2f} ps, {failing} ends failing, worst {end}")
    extra = set(slacks) - {(m, c, k) for m in args.modes for c in ("setup", "hold") for k in args.corners}
    for item in sorted(extra):
        failures.append(f"unexpected item {'/'.join(item)}")

    for step, report, log in args.drc:
        markers = read_markers(report, log, failures)
        if markers is not None:
            judge(prefix + "drc/" + step, markers > 0, f"router DRC markers, {step}: {markers}")

    for key in sorted(unused):
        failures.append(f"{args.pending} line {pending[key][1]} lists {key}, under which nothing fails")

    for failure in failures:
        print(f"ROUTED {failure}")
    print("ROUTED FAIL" if failures else "ROUTED PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
