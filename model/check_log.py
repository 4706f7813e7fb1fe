#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from snap_model import (  # noqa: E402
    ABORTS, AXI_REACH, AXI_RESET_MIN, BEAT_WINDOW, CORE_REACH, CORE_RESET_MIN, INSTRUMENTS, OKAY, OVERFLOWS,
    PB_DATA, PB_INDEX, PB_TIMEOUT_UPDATES, PRICE_MASK, REGISTER_NAMES, SLVERR, SNAPSHOTS, SWEEP_CYCLES,
    WORD_MASK, Beat, Masked, SnapModel, SnapshotStream, Tally, Update,
)

PATTERNS = {
    "UPD": re.compile(r"LOG UPD (\d+) ([0-9a-f]{32})"),
    "BEAT": re.compile(r"LOG BEAT (\d+) ([0-3]) ([01]) ([0-8]) ([01]) ([0-9a-f]{128})"),
    "AXIW": re.compile(r"LOG AXIW (\d+) ([0-9a-f]{3}) ([0-9a-f]{8}) ([0-9a-f]) ([0-3])"),
    "AXIR": re.compile(r"LOG AXIR (\d+) ([0-9a-f]{3}) ([0-9a-f]{8}) ([0-3])"),
    "RST": re.compile(r"LOG RST (core|axi) (\d+) (\d+)"),
    "END": re.compile(r"LOG END (\d+)"),
}


@dataclass
class Event:
    line: int
    kind: str
    cycle: int
    values: tuple


def parse(lines, tally):
    events = []
    for number, text in enumerate(lines, 1):
        text = text.rstrip("\r\n")
        if not (text.startswith("LOG ") or text == "LOG"):
            continue
        words = text.split(" ")
        pattern = PATTERNS.get(words[1] if len(words) > 1 else "")
        match = pattern.fullmatch(text) if pattern else None
        if not match:
            tally.fail(None, "parse", f"unparsed log line: {text[:80]}", number)
            continue
        kind = words[1]
        if kind == "RST":
            domain, asserted, released = match.group(1), int(match.group(2)), int(match.group(3))
            events.append(Event(number, kind, released, (domain, asserted, released)))
            continue
        fields = [int(match.group(1))] + [int(value, 16) for value in match.groups()[1:]]
        events.append(Event(number, kind, fields[0], tuple(fields[1:])))
    return events


def check_structure(events, tally):
    if not events:
        tally.fail(None, "log", "the log holds no LOG line")
        return
    tally.check(any(event.kind in ("UPD", "BEAT", "AXIW", "AXIR") for event in events), None, "log",
                "the log holds no transfer")
    ends = [event for event in events if event.kind == "END"]
    tally.check(bool(ends), None, "log", "no LOG END line, so the run did not finish")
    if ends:
        tally.check(events[-1].kind == "END" and len(ends) == 1, None, "log",
                    f"log lines follow LOG END at line {ends[0].line}")
    previous = 0
    for event in events:
        if event.cycle < previous:
            tally.fail(event.cycle, "log", f"line {event.line} goes back from cycle {previous}")
        previous = max(previous, event.cycle)


def check_inputs(events, tally):
    last = {}
    seen_core = seen_axi = False
    for event in events:
        if event.kind == "RST":
            domain, asserted, released = event.values
            minimum = CORE_RESET_MIN if domain == "core" else AXI_RESET_MIN
            tally.check(released - asserted >= minimum, asserted, "input",
                        f"{domain} reset held for {released - asserted} cycles, less than {minimum}")
            if domain == "core":
                seen_core = True
                last = {}
            else:
                seen_axi = True
        elif event.kind in ("UPD", "BEAT"):
            tally.check(seen_core, event.cycle, "reset", f"{event.kind} before the first core reset")
        elif event.kind in ("AXIW", "AXIR"):
            tally.check(seen_axi, event.cycle, "reset", f"{event.kind} before the first register reset")
        if event.kind == "UPD":
            update = Update.decode(event.cycle, event.values[0])
            previous = last.get(update.instrument)
            tally.check(previous is None or update.sequence > previous, event.cycle, "input",
                        lambda: f"update of instrument {update.instrument} has sequence {update.sequence} after "
                                f"{previous}")
            last[update.instrument] = update.sequence


def check_reset_windows(events, tally):
    resets = [event.values for event in events if event.kind == "RST"]
    for domain, asserted, released in resets:
        if domain == "core":
            low, high, kinds = asserted + CORE_REACH, released + SWEEP_CYCLES, ("UPD", "BEAT")
        else:
            low, high, kinds = asserted + AXI_REACH, released, ("AXIW", "AXIR")
        inside = [event for event in events if event.kind in kinds and low <= event.cycle <= high]
        tally.check(not inside, inside[0].cycle if inside else None, "reset",
                    lambda: f"{len(inside)} transfers ({inside[0].kind} first) while the {domain} reset of cycles "
                            f"{asserted} to {released} or its init sweep holds the port")


def index_candidates(model, low, high):
    found = set()
    for index in model.register_values(PB_INDEX, low, high):
        if index.known & 0x7F == 0x7F:
            found.add(index.value & 0x7F)
        else:
            return range(INSTRUMENTS)
    return sorted(found)


def check_reads(model, stream, tally):
    updates = model.update_cycles
    for cycle, address, data, response, low in model.reads:
        register = address & 0xFFC
        name = REGISTER_NAMES.get(register, f"address 0x{address:03x}")
        if register in (SNAPSHOTS, ABORTS, OVERFLOWS):
            if register == SNAPSHOTS:
                bottom, top = model.counter_range(stream.completes, low, cycle)
            elif register == ABORTS:
                bottom, top = model.counter_range(stream.aborts, low, cycle)
            else:
                bottom = max(model.counter_range(stream.aborts, low, cycle)[0],
                             model.counter_range(stream.rewalks, low, cycle)[0])
                top = model.counter_range(updates, low, cycle)[1]
            tally.check(response == OKAY and bottom <= data <= top, cycle, "register",
                        f"{name} read {data} with response {response}, expected {bottom} to {top} with OKAY")
            continue
        if register == PB_DATA:
            indexes = index_candidates(model, low, cycle)
            bases = [base for index in indexes for base in model.price_bases(index, low, cycle)]
            if response == SLVERR:
                ok = data == 0 and not model.core_quiet(low, cycle)
            else:
                ok = response == OKAY and not model.core_busy(low, cycle) and data >> 24 == 0 and \
                    any(base.matches(data & PRICE_MASK) for base in bases)
            tally.check(ok, cycle, "register",
                        lambda: f"PB_DATA read 0x{data:08x} with response {response}, expected OKAY with "
                                + " or ".join(str(base) for base in bases) + " (SLVERR with 0 only in a core reset)")
            continue
        values = model.register_values(register, low, cycle)
        if address & 3:
            values.append(Masked(0, WORD_MASK))
        tally.check(response == OKAY and any(value.matches(data) for value in values), cycle, "register",
                    lambda: f"{name} read 0x{data:08x} with response {response}, expected OKAY with "
                            + " or ".join(str(value) for value in values))


def check_writes(model, tally):
    for cycle, register, data, strobe, response, earliest in model.writes:
        if register != PB_DATA:
            tally.check(response == OKAY, cycle, "register",
                        f"write to {REGISTER_NAMES.get(register, f'0x{register:03x}')} answered {response}, "
                        f"expected OKAY")
            continue
        if response == OKAY:
            ok = not model.core_busy(earliest, cycle)
        elif response == SLVERR:
            busy = bisect.bisect_right(model.update_cycles, cycle) - \
                bisect.bisect_right(model.update_cycles, earliest)
            ok = not model.core_quiet(earliest, cycle) or busy >= PB_TIMEOUT_UPDATES
        else:
            ok = False
        tally.check(ok, cycle, "register",
                    f"PB_DATA write answered {response}, which fits neither the core reset state nor a timed-out "
                    f"write port")


def run(lines, revision=0, lanes=8, window=BEAT_WINDOW):
    tally = Tally()
    events = parse(lines, tally)
    check_structure(events, tally)
    check_inputs(events, tally)
    check_reset_windows(events, tally)

    model = SnapModel(revision, lanes)
    for event in events:
        if event.kind == "UPD":
            model.update(event.cycle, event.values[0])
        elif event.kind == "AXIW":
            model.axi_write(event.cycle, *event.values)
        elif event.kind == "AXIR":
            model.axi_read(event.cycle, *event.values)
        elif event.kind == "RST":
            model.reset(*event.values)

    stream = SnapshotStream(model, tally, window)
    for event in events:
        if event.kind == "BEAT":
            kind, side, count, last, data = event.values
            stream.beat(Beat(kind, side, count, last, data, event.cycle))
        elif event.kind == "RST" and event.values[0] == "core":
            stream.core_reset(event.values[2])
    stream.finish()

    check_reads(model, stream, tally)
    check_writes(model, tally)
    if events and not tally.passed and not tally.failed:
        tally.fail(None, "log", "no check could run on this log")
    return tally, stream


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a snapshot cycler testbench log against the reference model.")
    parser.add_argument("log", nargs="?", default="-", help="log file, or - for standard input")
    parser.add_argument("--revision", type=int, choices=(0, 1), default=0, help="0 base, 1 trailer")
    parser.add_argument("--lanes", type=int, choices=(4, 8), default=8)
    parser.add_argument("--beat-window", type=int, default=BEAT_WINDOW,
                        help="beats after a register write in which a header may still follow the old schedule")
    args = parser.parse_args(argv)

    if args.log == "-":
        lines = sys.stdin.readlines()
    else:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            lines = handle.readlines()
    tally, stream = run(lines, args.revision, args.lanes, args.beat_window)

    def order(violation):
        if violation.cycle is not None:
            return (1, violation.cycle)
        return (0, violation.line) if violation.line is not None else (2, 0)

    for violation in sorted(tally.violations, key=order):
        print(violation)
    ends = [snapshot.end for snapshot in stream.snapshots]
    print(f"snapshots: {ends.count('complete')} complete, {ends.count('abort')} aborted, "
          f"{ends.count('cut')} cut, {ends.count('open')} open at the end")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
