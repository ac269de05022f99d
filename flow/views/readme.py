#!/usr/bin/env python3
"""Write the README of a views folder: what each file is and where it came from."""

import argparse
import pathlib
import sys

VIEWS = [
    ("fringe_engine.gds", "Layout, the final GDS that sign-off judged."),
    ("fringe_engine.lef", "Abstract: size, pins with their antenna areas, supply pins on TopMetal1, "
                          "obstructions on Metal1 to TopMetal1 with the pins cut out. TopMetal2 is free."),
    ("fringe_engine.v", "Netlist without supply pins, antenna diodes included."),
    ("fringe_engine_pg.v", "Netlist with supply pins, for LVS and power."),
    ("fringe_engine_slow_1p08V_125C.lib", "Timing model, slow corner, functional mode."),
    ("fringe_engine_typ_1p20V_25C.lib", "Timing model, typical corner, functional mode."),
    ("fringe_engine_fast_1p32V_m40C.lib", "Timing model, fast corner, functional mode."),
    ("fringe_engine_slow_1p08V_125C.spef", "Parasitics, slow corner (1.12 times the nominal capacitance)."),
    ("fringe_engine_typ_1p20V_25C.spef", "Parasitics, typical corner (nominal)."),
    ("fringe_engine_fast_1p32V_m40C.spef", "Parasitics, fast corner (0.88 times the nominal capacitance)."),
    ("fringe_engine_func.sdc", "Constraints of the functional mode, every value resolved."),
    ("fringe_engine_shift.sdc", "Constraints of the scan shift mode, every value resolved."),
]

NOTES = """
Notes
-----

The timing models were written by write_timing_model, one corner per session,
from the functional mode's constraints with propagated clocks and that corner's
parasitics. Their arcs hold the built clock trees' insertion delay, counted from
a clock pin without a driving cell, and each clock pin states that delay as its
min and max clock tree path. Time them with propagated clocks at the top level:
with an ideal clock, OpenSTA takes the block's registers as clocked at the ideal
edge and takes the clock tree path back out of every arc. The models carry no
on-chip variation derate, so the top level applies its own. Each arc from a data
input includes the delay of an sg13g2_buf_4 into that input's net, which a top
level that times its own driver counts a second time. This matters on the long
input nets, where it is pessimistic for setup and optimistic for hold by the
same amount. scan_enable and test_mode are held at 0 in the functional mode and
have no arcs. There is no model of the shift mode.

The SDC files count the port delays from the clock arrival at one register
near the mean of each tree (-reference_pin), as sign-off does. They name inner
pins of fringe_engine.v, so they are read with that netlist.

The antenna areas of the abstract are the sum of the gate areas that each
input's net reaches inside the block, and the diffusion area of each output's
driver, from the cells' LEF. Antenna diodes on input nets are not counted.

Memory list
-----------

The SRAM views that the flow uses are listed by flow/memory_list.py, which
reads the installed kit and leaves out the withdrawn two-port 1024x32 shape.
It is run from the repository's root:

    python3 flow/memory_list.py --output build/flow/memories.mk

or by make memories. The list names the LEF, GDS and Liberty files of
RM_IHPSG13_2P_512x32_c2_bm_bist at each corner.

work/ holds the logs and the raw outputs that the files above were made from.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--source", required=True, help="the final database")
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    missing = [name for name, _ in VIEWS if not (views / name).is_file()]
    if missing:
        print(f"readme: FAIL missing {' '.join(missing)}")
        return 1
    width = max(len(name) for name, _ in VIEWS)
    lines = ["fringe_engine hand-off views", "============================", "",
             f"Written by make views (flow/views.mk) from {args.source}.", ""]
    for name, text in VIEWS:
        size = (views / name).stat().st_size
        lines.append(f"{name:<{width}}  {size:>11,} bytes  {text}")
    (views / "README").write_text("\n".join(lines) + "\n" + NOTES)
    print(f"readme: wrote {views / 'README'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
