#!/usr/bin/env python3
"""Check that a stand-alone SDC holds plain SDC commands and reads back cleanly in sta."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_transition", "set_clock_uncertainty", "set_disable_timing", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_input_delay", "set_input_transition", "set_load",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_timing_derate",
    "set_units",
}
FIGURES = ("clocks", "setup", "hold")


def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    sdc = pathlib.Path(args.sdc)
    faults = []
    for number, line in commands(sdc.read_text()):
        word = line.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"line {number}: {word} is no SDC command")
        # A dollar sign inside braces belongs to a cell name ($_DFF_PN0_), outside them to a Tcl variable
        elif re.search(r"\[\s*expr\b|\$\{?[A-Za-z_:]+\}?(?![^{]*\})", line):
            faults.append(f"line {number}: unresolved Tcl in {line[:80]}")

    script = pathlib.Path(__file__).with_name("check_constraints.tcl")
    environment = dict(os.environ, VIEWS_CHECK_SDC=str(sdc), VIEWS_NETLIST=args.netlist,
                       VIEWS_SPEF=args.spef, VIEWS_MACRO_LIBS=" ".join(args.macro_libs))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    pathlib.Path(args.log).write_text(output)
    if run.returncode:
        faults.append(f"sta stopped with exit code {run.returncode}")
    for line in output.splitlines():
        if re.match(r"\s*(\[)?(warning|error)", line, re.IGNORECASE):
            faults.append(f"sta: {line.strip()}")
    figures = dict(re.findall(r"^(\w+) (-?[\d.]+)$", output, re.MULTILINE))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        faults.append(f"sta printed no {', '.join(missing)} (log {args.log})")

    if faults:
        for fault in faults:
            print(f"check_constraints: {sdc.name}: {fault}")
        print(f"check_constraints: FAIL {sdc.name}, {len(faults)} faults")
        return 1
    print(f"check_constraints: PASS {sdc.name} reads back with {figures['clocks']} clocks, "
          f"slow corner setup {figures['setup']} ns, hold {figures['hold']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
