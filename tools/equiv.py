"""Runs eqcheck on one netlist of the flow against the RTL of a revision's design file."""

import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time

import equiv_join

TOOLS = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"equiv: FAIL: {message}", flush=True)
    sys.exit(1)


def need(path, what):
    if not os.path.exists(path):
        fail(f"{what} {path} is missing")
    return os.path.realpath(path)


# the reason of the pending row KEY, or an empty string
def pending_reason(path, key):
    with open(need(path, "pending list")) as handle:
        for line in handle:
            name, *reason = line.split(None, 1) or [""]
            if name == key:
                return (reason or [""])[0].strip() or fail(f"the row {key} of {path} gives no figure and cause")
    return ""


def run(command, log, cwd=None, env=None):
    print("equiv: " + " ".join(command[:3]) + " ...", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    return result.returncode


def top_module_span(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        fail(f"module {top} has no end")
    return start.start(), end.end()


def remove_ports(text, top, ports):
    begin, end = top_module_span(text, top)
    module = text[begin:end]

    header_end = module.index(";") + 1
    header = module[:header_end]
    body = module[header_end:]

    open_at = header.index("(")
    close_at = header.rindex(")")
    names = [name.strip() for name in header[open_at + 1:close_at].split(",")]
    for port in ports:
        if names.count(port) != 1:
            fail(f"port {port} is not exactly once in the header of {top}")
        names.remove(port)
    header = header[:open_at + 1] + ",\n    ".join(names) + header[close_at:]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", body)
        if count != 1:
            fail(f"port {port} has {count} output declarations in {top}")

    return text[:begin] + header + body + text[end:]


# The stages keep the tie boxes that the flow maps to kit cells, and the ladder of stages breaks on a box that
# has no partner, so the kit cell that took each box's name becomes that box again.
def restore_boxes(text, top, reference, boxes):
    with open(reference) as handle:
        golden = handle.read()
    restored = 0
    for box in boxes:
        for name in re.findall(r"^\s*" + re.escape(box) + r"\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", golden, re.M):
            pattern = re.compile(r"^(\s*)\S+(\s+" + re.escape(name.strip()) + r"\s*\()", re.M)
            text, count = pattern.subn(lambda match: match.group(1) + box + match.group(2), text)
            if count != 1:
                fail(f"box {name.strip()} of {box} is {count} times in the netlist of {top}")
            restored += 1
    if not restored:
        fail(f"the reference holds none of the boxes {' '.join(boxes)}")
    print(f"equiv: {restored} kit cells turned back into the boxes {' '.join(boxes)}", flush=True)
    return text


INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+\s|[A-Za-z_][\w$]*)\s*\((?P<pins>[^;]*)\)\s*;",
                      re.M | re.S)


# two bits of a bus pin of the first instance of a macro, swapped: a wiring fault at a box, which is compared at its pins
def mutate(text, top, macro, pin):
    begin, end = top_module_span(text, top)
    module = text[begin:end]
    for instance in INSTANCE.finditer(module):
        if instance.group("cell") != macro:
            continue
        pins = instance.group("pins")
        bus = re.search(r"\.\s*" + pin + r"\s*\(\s*\{([^{}]*)\}\s*\)", pins)
        if not bus:
            fail(f"{macro} {instance.group('name').strip()} has no bus on {pin}")
        bits = [bit.strip() for bit in bus.group(1).split(",")]
        if len(bits) < 2 or bits[0] == bits[1]:
            fail(f"{pin} of {macro} {instance.group('name').strip()} has no two distinct bits")
        bits[0], bits[1] = bits[1], bits[0]
        swapped = pins[:bus.start(1)] + ", ".join(equiv_join.net_name(equiv_join.plain(bit)) if bit.startswith("\\")
                                                  else bit for bit in bits) + pins[bus.end(1):]
        pins_start = begin + instance.start("pins")
        pins_end = begin + instance.end("pins")
        print(f"equiv: swapped the two top bits of {pin} ({bits[1]} and {bits[0]}) of {macro} "
              f"{instance.group('name').strip()}", flush=True)
        return text[:pins_start] + swapped + text[pins_end:]
    fail(f"no instance of {macro}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of this check")
    parser.add_argument("--netlist", help="gate-level netlist")
    parser.add_argument("--db", nargs="+", help="layout databases, latest stage first; the first present is used")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--synthesized", help="the synthesized netlist, whose clock gates the layout may have copied")
    parser.add_argument("--box", action="append", default=[],
                        help="a module that synthesis keeps as a box and the flow maps to a kit cell of its pin")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--stages", required=True, help="design stages written by synthesis")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--mutate", nargs=2, metavar=("MACRO", "PIN"), help="swap two bits of a macro's bus pin first")
    parser.add_argument("--expect", choices=["equal", "differ"], default="equal")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--memory", type=int, default=16)
    parser.add_argument("--pending", help="the project's pending list, whose row KEY may list an undecided proof")
    parser.add_argument("--key", help="the row of this proof in the pending list")
    args = parser.parse_args()
    listed = pending_reason(args.pending, args.key) if args.pending else ""

    synth_exe = os.environ.get("SYNTH_EXE") or fail("SYNTH_EXE is not set")
    pnr_exe = os.environ.get("PNR_EXE") or fail("PNR_EXE is not set")
    equiv_exe = os.environ.get("EQUIV_EXE") or fail("EQUIV_EXE is not set")
    libraries = os.environ.get("SYNTH_LIBS", "").split() or fail("SYNTH_LIBS is not set")
    for tool in (synth_exe, pnr_exe, equiv_exe):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")

    # inputs
    with open(need(args.design, "design file")) as handle:
        design = json.load(handle)
    top = design["top"]
    sources = [need(path, "RTL file") for path in design["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    macros = design.get("macros") or []
    libraries = [need(path, "library") for path in libraries]
    stages = need(args.stages, "synthesis stages folder")
    if not os.path.isfile(os.path.join(stages, "hints.lec")):
        fail(f"{stages} holds no hints.lec")
    if args.netlist:
        source = need(args.netlist, "netlist")
    elif args.db:
        present = [path for path in args.db if os.path.isfile(path)]
        if not present:
            fail("no layout database: " + " ".join(args.db))
        source = os.path.realpath(present[0])
    else:
        fail("neither --netlist nor --db given")
    constants = []
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(source)))
    print(f"equiv: {source} (written {written}) against the RTL of {top}", flush=True)

    # eqcheck refuses paths through links and inputs in its own folder
    os.makedirs(args.run, exist_ok=True)
    work = os.path.realpath(args.run)
    shutil.rmtree(work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copytree(stages, os.path.join(inputs, "stages"))
    started = time.monotonic()

    # reference from the RTL
    command = [synth_exe, "ref", "--top", top]
    for library in libraries:
        command += ["--lib", library]
    for macro in macros + args.box:
        command += ["--blackbox", macro]
    for port in args.remove_port:
        command += ["--remove-port", port]
    # the revision's defines, as a first source, since the reference command takes no define option
    defines = design.get("defines") or []
    if defines:
        define_file = os.path.join(work, "defines.sv")
        with open(define_file, "w") as handle:
            handle.writelines(f"`define {name}\n" for name in defines)
        sources = [define_file] + sources
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(work, "ref.findings")] + sources
    if run(command, os.path.join(work, "ref.log")) != 0:
        fail(f"the reference was not written, see {work}/ref.log")

    # An x of the reference, such as a read past the end of an array, lets the netlist hold any value there,
    # as the reference's own notes ask.
    with open(os.path.join(work, "ref.findings")) as handle:
        unknowns = [line.strip() for line in handle
                    if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    golden_x = "dont_care" if unknowns else "free"
    if unknowns:
        print(f"equiv: the reference holds unknown values ({'; '.join(unknowns)}), which the netlist "
              f"may fill as it likes (golden_x: dont_care)", flush=True)

    # netlist, written from the layout where one is given
    netlist = os.path.join(work, "netlist.v")
    if args.db:
        env = dict(os.environ, EQUIV_DB=source, EQUIV_NETLIST=netlist)
        command = [pnr_exe, "-exit", "-no_init", "-threads", str(args.threads), os.path.join(TOOLS, "equiv_netlist.tcl")]
        if run(command, os.path.join(work, "netlist.log"), env=env) != 0 or not os.path.isfile(netlist):
            fail(f"no netlist was written from {source}, see {work}/netlist.log")
    else:
        shutil.copyfile(source, netlist)
    with open(netlist) as handle:
        text = handle.read()
    if args.db and args.synthesized:
        with open(need(args.synthesized, "synthesized netlist")) as handle:
            synthesized = {equiv_join.plain(match.group(2)) for match in equiv_join.INSTANCE.finditer(handle.read())}
        text = equiv_join.join_gate_copies(text, top, libraries, synthesized,
                                           lambda message: print(f"equiv: {message}", flush=True))
    if args.box:
        text = restore_boxes(text, top, os.path.join(inputs, "ref.v"), args.box)
    if args.remove_port:
        text = remove_ports(text, top, args.remove_port)
    if args.mutate:
        text = mutate(text, top, *args.mutate)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # job
    with open(os.path.join(TOOLS, "equiv_job.yaml")) as handle:
        template = string.Template(handle.read())
    job = template.substitute(
        top=top,
        golden_x=golden_x,
        liberty_files=", ".join(f"'{path}'" for path in libraries),
        clocks=", ".join(f"'{clock}'" for clock in clocks),
        constants=", ".join(constants),
        threads=args.threads,
        wall_seconds=args.wall,
        memory_gb=args.memory,
    )
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    # proof
    code = run([equiv_exe, "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
    seconds = time.monotonic() - started
    verdict = ""
    with open(os.path.join(work, "eqcheck.out")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    print(f"equiv: exit {code} after {seconds:.0f} s: {verdict or 'no verdict printed'}", flush=True)

    if args.expect == "equal":
        if code == 0 and listed:
            fail(f"{source} equals the RTL, so the row {args.key} of {args.pending} must be removed")
        if code == 2 and listed:
            print(f"equiv: LISTED: no answer on {source}, listed as {args.key}: {listed}")
            return
        if code != 0:
            fail(f"{source} is not proved equal to the RTL, see {work}/eqcheck.log")
        print(f"equiv: PASS: {source} equals the RTL")
    else:
        if code != 1:
            fail(f"the altered copy of {source} was not found to differ (exit {code}), see {work}/eqcheck.log")
        print(f"equiv: PASS: the altered copy of {source} was found to differ")


if __name__ == "__main__":
    main()
