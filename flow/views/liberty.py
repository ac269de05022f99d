#!/usr/bin/env python3
"""Give a write_timing_model view its supply pins, and check its pins and arcs against the abstract."""

import argparse
import pathlib
import re
import sys


def blocks(text, kind):
    """(name, start, end, body) of every KIND("name") { ... } group."""
    for match in re.finditer(rf'\b{kind}\("?([^")]+)"?\)\s*\{{', text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
        yield match[1], match.start(), position, text[match.end():position - 1]


def lef_pins(path):
    """{pin: (direction, use)} of the abstract."""
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", pathlib.Path(path).read_text(), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", match[2])[1].lower()
        use = re.search(r"USE (\w+)", match[2])[1].lower()
        pins[match[1]] = (direction, use)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="write_timing_model output")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the same layout")
    parser.add_argument("--untimed", nargs="*", default=[], help="inputs held by case analysis in the mode")
    parser.add_argument("--source", required=True, help="what the view was written from, for its header")
    args = parser.parse_args()

    path = pathlib.Path(args.output)
    text = pathlib.Path(args.raw).read_text()
    pins = lef_pins(args.lef)
    supplies = {name: use for name, (_, use) in pins.items() if use in ("power", "ground")}
    faults = []

    # Supply pins become pg_pin groups with a voltage map
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage:
        faults.append("no nom_voltage")
    for name, start, end, _ in reversed(list(blocks(text, "pin"))):
        if name in supplies:
            kind = "primary_power" if supplies[name] == "power" else "primary_ground"
            group = f'pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : {name};\n    }}'
            text = text[:start] + group + text[end:]
    if voltage and "voltage_map" not in text:
        maps = "".join(f"  voltage_map ({name}, {voltage[1] if use == 'power' else '0.0'});\n"
                       for name, use in sorted(supplies.items()))
        text = text.replace(voltage[0] + ";", voltage[0] + ";\n" + maps.rstrip("\n"), 1)
    text = f"/* Written by flow/views/timing_model.tcl and flow/views/liberty.py from {args.source} */\n" + text

    # Pins and arcs against the abstract
    timed = {}
    for name, _, _, body in blocks(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        timed[name] = (direction[1] if direction else None, set(re.findall(r"timing_type\s*:\s*(\w+)", body)))
    signals = {name: direction for name, (direction, use) in pins.items() if use not in ("power", "ground")}
    for name in sorted(set(signals) ^ set(timed)):
        faults.append(f"{name}: in {'the abstract' if name in signals else 'the view'} only")
    for name in sorted(supplies):
        if f'pg_pin("{name}")' not in text:
            faults.append(f"{name}: no pg_pin")
    clocks = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', text))
    for name, direction in sorted(signals.items()):
        if name not in timed:
            continue
        if timed[name][0] != direction:
            faults.append(f"{name}: {timed[name][0]} in the view, {direction} in the abstract")
        types = timed[name][1]
        if name in clocks:
            if "max_clock_tree_path" not in types:
                faults.append(f"{name}: clock without insertion delay")
        elif direction == "output" and "rising_edge" not in types:
            faults.append(f"{name}: no clock-to-output arc")
        elif direction == "input" and name not in args.untimed and "setup_rising" not in types:
            faults.append(f"{name}: no setup arc")

    if faults:
        for fault in faults:
            print(f"liberty: {path.name}: {fault}")
        print(f"liberty: FAIL {path.name}, {len(faults)} faults")
        return 1
    path.write_text(text)
    print(f"liberty: PASS {path.name}, {len(signals)} signal pins as in the abstract, "
          f"{len(clocks)} clocks, supplies {' '.join(sorted(supplies))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
