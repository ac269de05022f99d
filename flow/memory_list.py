#!/usr/bin/env python3
"""Write the flow's memory list from the installed SRAM folder of the kit."""

import argparse
import os
import pathlib
import sys

WITHDRAWN = ["RM_IHPSG13_2P_1024x32_c2_bm_bist"]
USED = ["RM_IHPSG13_2P_512x32_c2_bm_bist"]
CORNERS = {
    "SLOW": "slow_1p08V_125C",
    "TYP": "typ_1p20V_25C",
    "FAST": "fast_1p32V_m55C",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram"))
    parser.add_argument("--use", nargs="+", default=USED, help="macro shapes the design instantiates")
    parser.add_argument("--withdrawn", nargs="+", default=WITHDRAWN)
    parser.add_argument("--output", required=True, help="make include to write")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    lef_folder = kit / "lef"
    if not lef_folder.is_dir():
        sys.exit(f"memory_list: no LEF folder in {kit}")
    shapes = sorted(path.stem for path in lef_folder.glob("RM_IHPSG13_*.lef"))
    if not shapes:
        sys.exit(f"memory_list: no SRAM shapes in {lef_folder}")

    released = [shape for shape in shapes if shape not in args.withdrawn]
    for shape in args.use:
        if shape in args.withdrawn:
            sys.exit(f"memory_list: {shape} is withdrawn and can't be used")
        if shape not in released:
            sys.exit(f"memory_list: {shape} is not in {lef_folder}")
    print(f"memory_list: {len(shapes)} shapes in the kit, {len(shapes) - len(released)} withdrawn, "
          f"{len(args.use)} used: {' '.join(args.use)}")

    views = {"LEFS": [], "GDS": [], "LIBS": []}
    views.update({f"{corner}_LIBS": [] for corner in CORNERS})
    for shape in args.use:
        views["LEFS"].append(lef_folder / f"{shape}.lef")
        views["GDS"].append(kit / "gds" / f"{shape}.gds")
        for corner, suffix in CORNERS.items():
            views[f"{corner}_LIBS"].append(kit / "lib" / f"{shape}_{suffix}.lib")
        views["LIBS"].append(kit / "lib" / f"{shape}_{CORNERS['TYP']}.lib")

    for paths in views.values():
        for path in paths:
            if not path.is_file():
                sys.exit(f"memory_list: missing view {path}")
            if any(name in path.name for name in args.withdrawn):
                sys.exit(f"memory_list: withdrawn view {path}")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# Written by flow/memory_list.py from {kit}", f"MEMORY_SHAPES = {' '.join(args.use)}"]
    for key, paths in views.items():
        lines.append(f"export ADDITIONAL_{key} += {' '.join(str(path) for path in paths)}")
    output.write_text("\n".join(lines) + "\n")
    print(f"memory_list: wrote {output}")


if __name__ == "__main__":
    main()
