#!/usr/bin/env python3
"""Content hashes of each flow stage's results, for comparing two builds."""

import argparse
import hashlib
import pathlib
import re
import sys

# Stage results in flow order, as flow/stage.py lists them, and placement's
# database before the renumber stage
RESULTS = [
    "1_2_yosys.v", "1_synth.odb", "1_synth.sdc",
    "2_floorplan.odb", "2_floorplan.sdc",
    "3_5_place_dp.odb", "3_place.odb", "3_place.sdc", "3_scan_chains.txt",
    "4_cts.odb", "4_cts.sdc",
    "5_1_grt.odb", "5_1_grt.sdc",
    "5_3_fillcell.odb",
    "5_route.odb", "5_route.sdc",
    "6_final.odb", "6_final.v", "6_final.sdc", "6_final.gds",
]

# Yosys writes each cell's source file as a path relative to the flow's own
# folder, so the netlist names the checkout. Hashed without those strings too.
SOURCE_ATTRIBUTE = re.compile(rb'\(\* src = "[^"]*" \*\)')


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    missing = []
    for name in RESULTS:
        path = args.results / name
        if not path.is_file():
            missing.append(name)
            continue
        data = path.read_bytes()
        lines.append(f"{sha256(data)}  {name}")
        if name.endswith("yosys.v"):
            lines.append(f"{sha256(SOURCE_ATTRIBUTE.sub(b'', data))}  {name} without src attributes")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    if missing:
        sys.exit(f"stage_hashes: missing {', '.join(missing)}")


if __name__ == "__main__":
    main()
