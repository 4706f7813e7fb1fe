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

TOOLS = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"equiv: FAIL: {message}", flush=True)
    sys.exit(1)


def need(path, what):
    if not os.path.exists(path):
        fail(f"{what} {path} is missing")
    return os.path.realpath(path)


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


INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+\s|[A-Za-z_][\w$]*)\s*\((?P<pins>[^;]*)\)\s*;",
                      re.M | re.S)


def mutate(text, top, cell_pattern, first_pin, second_pin):
    begin, end = top_module_span(text, top)
    module = text[begin:end]
    cell_match = re.compile(cell_pattern)

    for instance in INSTANCE.finditer(module):
        if instance.group("cell") in ("module", "input", "output", "wire", "assign"):
            continue
        if not cell_match.fullmatch(instance.group("cell")):
            continue
        pins = instance.group("pins")
        first = re.search(r"\.\s*" + first_pin + r"\s*\(([^()]*)\)", pins)
        second = re.search(r"\.\s*" + second_pin + r"\s*\(([^()]*)\)", pins)
        if not first or not second or first.group(1).strip() == second.group(1).strip():
            continue

        (first_low, first_high), (second_low, second_high) = sorted([first.span(1), second.span(1)])
        swapped = (pins[:first_low] + pins[second_low:second_high] + pins[first_high:second_low]
                   + pins[first_low:first_high] + pins[second_high:])
        pins_start = begin + instance.start("pins")
        pins_end = begin + instance.end("pins")
        print(f"equiv: swapped {first_pin} ({first.group(1).strip()}) and {second_pin} ({second.group(1).strip()}) "
              f"of {instance.group('cell')} {instance.group('name').strip()}", flush=True)
        return text[:pins_start] + swapped + text[pins_end:]

    fail(f"no gate of {cell_pattern} with distinct nets on {first_pin} and {second_pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of this check")
    parser.add_argument("--netlist", help="gate-level netlist")
    parser.add_argument("--db", nargs="+", help="layout databases, latest stage first; the first present is used")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--stages", required=True, help="design stages written by synthesis")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--mutate", action="store_true", help="swap two inputs of one gate first")
    parser.add_argument("--expect", choices=["equal", "differ"], default="equal")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--memory", type=int, default=16)
    args = parser.parse_args()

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
    for macro in macros:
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
    if args.remove_port:
        text = remove_ports(text, top, args.remove_port)
    if args.mutate:
        text = mutate(text, top, r"AO21x\w+", "A1", "B")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # job
    with open(os.path.join(TOOLS, "equiv_job.yaml")) as handle:
        template = string.Template(handle.read())
    job = template.substitute(
        top=top,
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
        if code != 0:
            fail(f"{source} is not proved equal to the RTL, see {work}/eqcheck.log")
        print(f"equiv: PASS: {source} equals the RTL")
    else:
        if code != 1:
            fail(f"the altered copy of {source} was not found to differ (exit {code}), see {work}/eqcheck.log")
        print(f"equiv: PASS: the altered copy of {source} was found to differ")


if __name__ == "__main__":
    main()
