#!/usr/bin/env python3
"""Run the placement gate in every mode and fail on any finding."""

import argparse
import os
import re
import subprocess
import sys


def run_mode(args, sdc):
    environment = dict(os.environ, GATE_ODB=args.odb, GATE_SDC=sdc,
                       GATE_SLOW_LIBS=args.slow_libs, GATE_FAST_LIBS=args.fast_libs)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate.tcl")
    result = subprocess.run(["openroad", "-threads", str(args.threads), "-no_splash", "-no_init", "-exit", script],
                            env=environment, capture_output=True, text=True)
    log = result.stdout + result.stderr
    name = os.path.basename(sdc)
    with open(os.path.join(args.logs, f"gate_{name}.log"), "w") as stream:
        stream.write(log)

    findings = []
    if result.returncode != 0 or "GATE done" not in log:
        findings.append(f"openroad stopped (exit {result.returncode})")
    section = None
    for line in log.splitlines():
        marker = re.match(r"GATE (begin|end) (\w+)", line)
        if marker:
            section = marker.group(2) if marker.group(1) == "begin" else None
            continue
        if section == "sdc" and re.search(r"warning|error", line, re.IGNORECASE):
            findings.append(f"sdc: {line.strip()}")
        elif section == "check_setup" and line.strip():
            findings.append(f"check_setup: {line.strip()}")
        elif line.startswith("GATE FAIL"):
            findings.append(line[len("GATE FAIL "):])
        elif line.startswith("GATE supply pins unconnected:") and not line.endswith(" 0"):
            findings.append(line[len("GATE "):])
        elif re.match(r"\[ERROR", line):
            findings.append(line.strip())
    for finding in findings[:20]:
        print(f"gate: {name}: {finding}")
    print(f"gate: {name}: {'FAIL' if findings else 'ok'} ({len(findings)} findings)")
    return not findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        print(f"gate: FAIL {args.odb} is missing")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    passed = [run_mode(args, sdc) for sdc in args.sdc]
    print(f"gate: {'PASS' if all(passed) else 'FAIL'}")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
