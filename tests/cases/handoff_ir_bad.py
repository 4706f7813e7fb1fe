#!/usr/bin/env python3
"""Writes bad sign-off run folders and a moved layout from a real run, on which the hand-off's drop report must
fail.

  handoff_ir_bad.py --run DIR --def LAYOUT.def --out DIR
"""

import argparse
import json
import re
import sys
from pathlib import Path


def write_run(out, name, report):
    folder = out / f"{name}_run"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"handoff_ir_bad: {name} written to {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = Path(options.out)
    text = (Path(options.run) / "report.json").read_text()
    if "ir" not in json.loads(text)["checks"]:
        sys.exit(f"handoff_ir_bad: {options.run}/report.json has no ir check to spoil")

    # the ir check left out of the run
    report = json.loads(text)
    del report["checks"]["ir"]
    report["not_run"].append("ir")
    write_run(out, "ir_missing", report)

    # VDD over its limit
    report = json.loads(text)
    report["checks"]["ir"]["status"] = "fail"
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["status"] = "fail"
            item["text"] = re.sub(r"^[\d.]+ %", "2.0100 %", item["text"])
    write_run(out, "ir_failed", report)

    # a drop figure in words the report cannot read
    report = json.loads(text)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = "about " + item["text"]
    write_run(out, "ir_unreadable", report)

    # the first placed cell one site to the east
    layout = Path(options.layout).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    place = re.compile(r"(^\s*- \S+ \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
    moved, count = place.subn(lambda found: f"{found.group(1)}{int(found.group(2)) + round(0.054 * units)}"
                                            f"{found.group(3)}", layout, count=1)
    if count != 1:
        sys.exit(f"handoff_ir_bad: no placed cell in {options.layout}")
    (out / Path(options.layout).name).write_text(moved)
    print(f"handoff_ir_bad: {out / Path(options.layout).name} has one cell moved")


if __name__ == "__main__":
    main()
