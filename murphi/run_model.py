#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("model", type=Path)
parser.add_argument("--fault", type=int, default=0)
parser.add_argument("--expect", default="", help="property that must fail; empty means the run must pass")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()

for tool in ("rumur", "gcc"):
    if shutil.which(tool) is None:
        sys.exit(f"FAIL {tool} is not installed (apt-get install -y rumur gcc)")

name = f"{args.model.stem}_fault{args.fault}"
args.out.mkdir(parents=True, exist_ok=True)

# variant by its constant
source = args.model.read_text()
variant, replaced = re.subn(r"^  FAULT : \d+;", f"  FAULT : {args.fault};", source, count=1, flags=re.M)
if replaced != 1:
    sys.exit(f"FAIL {args.model} has no FAULT constant")
model_file = args.out / f"{name}.m"
model_file.write_text(variant)

# generate, compile, run
c_file = args.out / f"{name}.c"
binary = args.out / name
log_file = args.out / f"{name}.log"
subprocess.run(["rumur", "--deadlock-detection", "off", "--threads", str(args.threads),
                "--output", str(c_file), str(model_file)], check=True)
subprocess.run(["gcc", "-std=gnu11", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"], check=True)
start = time.monotonic()
try:
    result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=args.timeout)
    output = result.stdout + result.stderr
    code = result.returncode
except subprocess.TimeoutExpired as expired:
    output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    log_file.write_text(output)
    sys.exit(f"FAIL {name}: no verdict within {args.timeout} s")
seconds = time.monotonic() - start
log_file.write_text(output)

states = re.search(r"^\s*(\d+) states, (\d+) rules fired", output, re.M)
passed = "No error found." in output and code == 0
failed = re.search(r"The following is the error trace for the error:\s*\n\s*(.+)", output)
summary = f"{states.group(1) if states else '?'} states, {seconds:.0f} s, log {log_file}"

# verdict
if not args.expect:
    if passed and states:
        print(f"PASS {name}: {summary}")
        sys.exit(0)
    sys.exit(f"FAIL {name}: {failed.group(1) if failed else 'no verdict'} ({summary})")
if failed and args.expect in failed.group(1):
    print(f"SHOWN {name}: {failed.group(1)} ({summary})")
    sys.exit(0)
sys.exit(f"FAIL {name}: expected '{args.expect}', got {failed.group(1) if failed else 'no counterexample'} ({summary})")
