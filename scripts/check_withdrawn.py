#!/usr/bin/env python3
"""Fail when the withdrawn 2P 1024x32 macro appears anywhere in the build."""

import argparse
import pathlib
import sys

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CHUNK = 1 << 24


def search(path, pattern):
    overlap = len(pattern) - 1
    tail = b""
    with path.open("rb") as stream:
        while True:
            chunk = stream.read(CHUNK)
            if not chunk:
                return False
            if pattern in tail + chunk:
                return True
            tail = chunk[-overlap:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="build folders, netlists, databases, memory lists or configs")
    parser.add_argument("--name", default=WITHDRAWN)
    args = parser.parse_args()

    pattern = args.name.encode()
    scanned = 0
    found = []
    for name in args.paths:
        root = pathlib.Path(name)
        if not root.exists():
            print(f"check_withdrawn: FAIL {root} does not exist")
            return 1
        files = [root] if root.is_file() else sorted(path for path in root.rglob("*") if path.is_file())
        for path in files:
            scanned += 1
            if search(path, pattern):
                found.append(path)

    if not scanned:
        print("check_withdrawn: FAIL nothing to scan")
        return 1
    for path in found:
        print(f"check_withdrawn: {args.name} in {path}")
    if found:
        print(f"check_withdrawn: FAIL {len(found)} of {scanned} files name the withdrawn macro")
        return 1
    print(f"check_withdrawn: PASS {scanned} files, none names {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
