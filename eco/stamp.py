#!/usr/bin/env python3
"""Run a command when the content of its inputs has changed, or an output is missing.

The ECO's stages are not ORFS stages, so they keep stamps of their own, made
as the flow's stage.py makes them: a hash of each input's name and content.
"""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def main():
    if "--" not in sys.argv:
        sys.exit("stamp: no command after --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    hasher = hashlib.sha256()
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        hasher.update(path.name.encode() + b"\0" + path.read_bytes() + b"\0")
    for word in command:
        hasher.update(word.encode() + b"\0")
    wanted = hasher.hexdigest()

    stamp = pathlib.Path(args.stamp)
    outputs = [pathlib.Path(name) for name in args.outputs]
    if stamp.is_file() and stamp.read_text().strip() == wanted and all(path.is_file() for path in outputs):
        print(f"stamp: {stamp.stem} is up to date ({wanted[:12]})")
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    for path in outputs:
        path.unlink(missing_ok=True)
    print(f"stamp: running {stamp.stem} ({wanted[:12]})", flush=True)
    subprocess.run(command, check=True)
    missing = [str(path) for path in outputs if not path.is_file()]
    if missing:
        sys.exit(f"stamp: {stamp.stem} left no {' '.join(missing)}")
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
