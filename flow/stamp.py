#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

  stamp.py STAMP --in FILE.. [--set NAME=VALUE..] --out FILE.. -- COMMAND..

The stamp holds a SHA-256 over the inputs' paths and bytes and the settings. The command runs when the stamp
differs, or when an output is missing, and the stamp is written only after it succeeds.
"""

import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in sorted(settings):
        total.update(f"set {name}\n".encode())
    for path in sorted(inputs):
        file = Path(path)
        if not file.is_file():
            sys.exit(f"stamp: input {path} does not exist")
        total.update(f"file {path} {hashlib.sha256(file.read_bytes()).hexdigest()}\n".encode())
    return total.hexdigest()


def main():
    words = sys.argv[1:]
    if "--" not in words or len(words) < 2:
        sys.exit(__doc__)
    split = words.index("--")
    options, command = words[:split], words[split + 1:]
    stamp = Path(options[0])
    groups = {"--in": [], "--set": [], "--out": []}
    current = None
    for word in options[1:]:
        if word in groups:
            current = groups[word]
        elif current is None:
            sys.exit(f"stamp: {word} follows no option")
        else:
            current.append(word)

    wanted = digest(groups["--in"], groups["--set"])
    missing = [path for path in groups["--out"] if not Path(path).exists()]
    if stamp.exists() and stamp.read_text().strip() == wanted and not missing:
        print(f"stamp: {stamp.stem} is up to date")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    result = subprocess.run(command, env=os.environ)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in groups["--out"] if not Path(path).exists()]
    if missing:
        sys.exit(f"stamp: {stamp.stem} left no {' '.join(missing)}")
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
