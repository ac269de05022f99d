#!/usr/bin/env python3
"""Run one ORFS stage when the content of its inputs has changed."""

import argparse
import hashlib
import pathlib
import subprocess
import sys

# Each stage's ORFS target, the files it leaves and the files of its own that
# go before it runs again. Later stages' files go too.
STAGES = {
    "synth": {"target": "synth", "outputs": ["1_synth.odb", "1_synth.sdc"], "own": ["1_*"]},
    "floorplan": {"target": "floorplan", "outputs": ["2_floorplan.odb", "2_floorplan.sdc"], "own": ["2_*"]},
    "place": {"target": "place", "outputs": ["3_place.odb", "3_place.sdc", "3_scan_chains.txt"], "own": ["3_*"]},
    "renumber": {"target": "run", "outputs": ["3_place.odb"], "own": ["3_6_*"]},
    "cts": {"target": "cts", "outputs": ["4_cts.odb", "4_cts.sdc"], "own": ["4_*"]},
    "grt": {"target": "grt", "outputs": ["5_1_grt.odb"], "own": ["5_1_*", "route.guide"]},
    "route": {"target": "{results}/5_3_fillcell.odb", "outputs": ["5_3_fillcell.odb", "5_1_grt.sdc"],
              "own": ["5_2_*", "5_3_*"]},
    "eco": {"target": "run", "outputs": ["5_route.odb", "5_route.sdc"], "own": ["5_4_*", "5_route*"]},
    "clock": {"target": "run", "outputs": ["5_5_clock.odb", "5_route.odb", "5_route.sdc"], "own": ["5_5_*"]},
    "finish": {"target": "finish", "outputs": ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc"],
               "own": ["6_*"]},
}
ORDER = list(STAGES)


def digest(files, values, upstream, roots):
    hasher = hashlib.sha256()
    for value in values:
        hasher.update(value.encode() + b"\0")
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(portable_name(path, roots).encode() + b"\0" + path.read_bytes() + b"\0")
    hasher.update(upstream.encode())
    return hasher.hexdigest()


def portable_name(path, roots):
    """The name of an input below the build folder or the checkout, so that
    either can move without every stage running again."""
    for label, root in roots:
        try:
            return f"{label}/{path.resolve().relative_to(root)}"
        except ValueError:
            continue
    return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=ORDER)
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--root", help="the checkout, for input names")
    parser.add_argument("--build", help="the build folder, for input names")
    parser.add_argument("--restamp", action="store_true",
                        help="record the stage as up to date when its outputs exist, without running it")
    if "--" not in sys.argv:
        sys.exit("stage: no ORFS command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    orfs = sys.argv[split + 1:]

    results = pathlib.Path(args.results)
    folders = {name: results.parent.parent.parent.parent / name / results.relative_to(results.parent.parent.parent)
               for name in ("results", "reports", "logs")}
    stamps = pathlib.Path(args.stamps)
    stamps.mkdir(parents=True, exist_ok=True)

    # Upstream stages are taken as they are. Make's -o keeps ORFS from
    # rebuilding them because of file dates alone.
    upstream = ""
    keep = []
    for earlier in ORDER[:ORDER.index(args.stage)]:
        stamp = stamps / f"{earlier}.sha256"
        if not stamp.is_file():
            sys.exit(f"stage: {earlier} has not been run")
        upstream += stamp.read_text().strip()
        for output in STAGES[earlier]["outputs"]:
            keep += ["-o", str(results / output)]

    stamp = stamps / f"{args.stage}.sha256"
    roots = [(label, pathlib.Path(folder).resolve()) for label, folder in (("build", args.build), ("root", args.root))
             if folder]
    wanted = digest(args.inputs, args.values, upstream, roots)
    outputs = [results / output for output in STAGES[args.stage]["outputs"]]
    if stamp.is_file() and stamp.read_text().strip() == wanted and all(path.is_file() for path in outputs):
        print(f"stage: {args.stage} is up to date ({wanted[:12]})")
        return

    if args.restamp:
        if not all(path.is_file() for path in outputs):
            sys.exit(f"stage: {args.stage} cannot be restamped, its outputs are missing")
        stamp.write_text(wanted + "\n")
        print(f"stage: {args.stage} restamped ({wanted[:12]})")
        return
    stamp.unlink(missing_ok=True)
    for later in ORDER[ORDER.index(args.stage) + 1:]:
        (stamps / f"{later}.sha256").unlink(missing_ok=True)
    print(f"stage: running {args.stage} ({wanted[:12]})", flush=True)
    for stage in ORDER[ORDER.index(args.stage):]:
        for folder in folders.values():
            for pattern in STAGES[stage]["own"]:
                for path in folder.glob(pattern):
                    path.unlink()
    subprocess.run(orfs + keep + [STAGES[args.stage]["target"].format(results=results)], check=True)
    missing = [str(path) for path in outputs if not path.is_file()]
    if missing:
        sys.exit(f"stage: {args.stage} left no {' '.join(missing)}")
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
