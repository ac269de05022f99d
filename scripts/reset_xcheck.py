#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output of the top is unknown after reset."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "reset_xcheck" / "reset_xcheck_tb.sv"
MACRO_MODEL = ROOT / "tb" / "rm_ihpsg13g2_2p_512x32_model.sv"
CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Outputs that carry data only under a valid flag
EXCLUDED = {"result_data": "result_valid"}

OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)")


class CheckError(Exception):
    pass


def read_list(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"file list {path} does not exist")
    files = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        for candidate in (ROOT / line, path.parent / line, pathlib.Path(line)):
            if candidate.is_file():
                files.append(candidate)
                break
        else:
            raise CheckError(f"{path} names {line}, which does not exist")
    return files


def top_outputs(files, top):
    pattern = re.compile(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\);", re.S)
    for path in files:
        text = re.sub(r"//[^\n]*", "", path.read_text(errors="replace"))
        match = pattern.search(text)
        if match:
            outputs = {}
            for declaration in OUTPUT.finditer(match.group(1)):
                msb, lsb, name = declaration.groups()
                outputs[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
            if not outputs:
                raise CheckError(f"no output ports found in module {top} of {path}")
            return outputs
    raise CheckError(f"no module {top} in the RTL files")


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not on PATH")
    return path


def summarize_notes(log):
    notes = {}
    for line in log.splitlines():
        if "sorry:" not in line:
            continue
        place, _, message = line.partition(" sorry: ")
        kind = re.sub(r"'[^']*'", "'...'", message).strip()
        count, first = notes.get(kind, (0, place.rstrip(":")))
        notes[kind] = (count + 1, first)
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", action="append", default=[], help="extra file list to compile after the RTL")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE for the testbench and RTL")
    parser.add_argument("--design", default="design.json", help="design description whose RTL is simulated")
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and for run")
    args = parser.parse_args()

    try:
        iverilog = tool("iverilog")
        vvp = tool("vvp")
        version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()
        print(f"reset_xcheck: {version[0] if version else 'iverilog of unknown version'}")

        design = json.loads((ROOT / args.design).read_text())
        top = design["top"]
        rtl = [ROOT / name for name in design["files"]]
        for path in rtl:
            if not path.is_file():
                raise CheckError(f"{args.design} names {path}, which does not exist")
        extra = [path for name in args.files for path in read_list(name)]
        cells = pathlib.Path(os.environ.get("PDK_ROOT", "/PDK_ROOT-is-unset")) / CELLS
        models = [MACRO_MODEL, cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
        for path in models + [BENCH]:
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
        outputs = top_outputs(rtl, top)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"reset_xcheck: {error}")
        print("RESET XCHECK FAIL: nothing was simulated")
        return 1

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    image = build / "reset_xcheck.vvp"
    if image.exists():
        image.unlink()

    # Compile
    defines = [f"-D{item}" for item in args.define]
    sources = [str(path) for path in [MACRO_MODEL] + rtl + extra + models[1:] + [BENCH]]
    command = [iverilog, "-g2012", "-s", "reset_xcheck_tb", "-o", str(image)] + defines + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        print(f"RESET XCHECK FAIL: iverilog ran past {args.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (build / "compile.log").write_text(log)
    if result.returncode != 0 or not image.is_file():
        for line in [line for line in log.splitlines() if "sorry:" not in line][:20]:
            print(f"    {line}")
        for kind, (count, first) in sorted(summarize_notes(log).items()):
            print(f"    {count}x (first at {first}): sorry: {kind}")
        print(f"RESET XCHECK FAIL: iverilog stopped with status {result.returncode}, see {build / 'compile.log'}")
        return 1
    for kind, (count, first) in sorted(summarize_notes(log).items()):
        print(f"reset_xcheck: iverilog note {count}x (first at {first}): {kind}")

    # Run
    try:
        result = subprocess.run([vvp, "-n", str(image)], capture_output=True, text=True, timeout=args.timeout, cwd=build)
    except subprocess.TimeoutExpired:
        print(f"RESET XCHECK FAIL: the simulation ran past {args.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (build / "run.log").write_text(log)

    reports = {}
    data = {}
    released = None
    done = False
    problems = []
    for line in log.splitlines():
        fields = line.split()
        if line.startswith(("ERROR", "FATAL")) or "Error" in line[:20]:
            problems.append(f"simulation message: {line.strip()}")
        if not fields or fields[0] != "XCHECK":
            continue
        try:
            if fields[1] == "output" and len(fields) == 6:
                reports[fields[2]] = (int(fields[3]), int(fields[4]), float(fields[5]))
            elif fields[1] == "data" and len(fields) == 5:
                data[fields[2]] = (int(fields[3]), int(fields[4]))
            elif fields[1] == "released" and len(fields) == 4:
                released = float(fields[2])
            elif fields[1] == "done" and len(fields) == 4:
                done = True
            else:
                raise ValueError
        except ValueError:
            problems.append(f"unparsed testbench line: {line.strip()}")
    if result.returncode != 0 or not done:
        problems.append(f"the simulation did not finish (status {result.returncode}), see {build / 'run.log'}")

    # One line per output of the top
    edges = 0
    for name, width in outputs.items():
        size = f"{width} bit{'s' if width > 1 else ''}"
        if name in EXCLUDED:
            flag = EXCLUDED[name]
            checked, unknown = data.get(name, (None, None))
            if checked is None:
                verdict = "FAIL, no report from the testbench"
                problems.append(f"{name} was not reported")
            elif unknown:
                verdict = f"FAIL, unknown on {unknown} of {checked} edges with {flag} high"
                problems.append(f"{name} unknown under {flag}")
            else:
                verdict = f"excluded, meaningful only while {flag} is 1 ({checked} such edges, none unknown)"
            print(f"{name:<16} {size:<8} {verdict}")
            continue
        if name not in reports:
            print(f"{name:<16} {size:<8} FAIL, not checked by the testbench")
            problems.append(f"{name} is not checked")
            continue
        checked, unknown, first = reports[name]
        edges = max(edges, checked)
        if checked == 0:
            verdict = "FAIL, no edge checked"
            problems.append(f"{name} had no edge checked")
        elif unknown:
            verdict = f"FAIL, X or Z on {unknown} of {checked} edges, first at {first:.3f} ns"
            problems.append(f"{name} is unknown after reset")
        else:
            verdict = f"ok, known on all {checked} edges"
        print(f"{name:<16} {size:<8} {verdict}")
    for name in reports:
        if name not in outputs:
            problems.append(f"the testbench reports {name}, which is not an output of {top}")

    for problem in problems:
        print(f"reset_xcheck: {problem}")
    since = f" from {released:.3f} ns, when both resets are released" if released is not None else ""
    checked_outputs = len(outputs) - len(EXCLUDED)
    if problems:
        plural = "s" if len(problems) > 1 else ""
        print(f"RESET XCHECK FAIL: {len(problems)} finding{plural}, {checked_outputs} control outputs checked")
        return 1
    print(f"RESET XCHECK PASS: {checked_outputs} control outputs known on every clock edge ({edges}){since}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
