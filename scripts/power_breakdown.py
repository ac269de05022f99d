#!/usr/bin/env python3
"""Power of the final netlist by group, cell class, unit and clock gating, as RST tables."""

import argparse
import collections
import json
import math
import sys
from pathlib import Path

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SINKS_HEADER = ["instance", "cell", "class", "root", "gate", "sinks", "flops", "role", "hold", "enable_tag", "unit",
                "unit_from"]
CLASSES = {"scan_flop", "flop", "latch", "clock_gate", "clock_tree", "macro", "logic", "physical"}
REGISTERS = {"scan_flop", "flop", "latch"}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


class Failure(Exception):
    pass


def read_table(path, header, what):
    if not path.is_file():
        raise Failure(f"no {what} at {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}:1: the header is not {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields where {len(header)} belong")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} appears twice")
        rows[fields[0]] = (number, fields)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_power(path):
    power = {}
    for name, (number, fields) in read_table(path, POWER_HEADER, "power table").items():
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: a power figure is not a number") from None
        if not all(map(math.isfinite, (internal, switching, leakage, total))) or switching < 0 or leakage < 0:
            raise Failure(f"{path}:{number}: a power figure is out of range")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{path}:{number}: total_w is not the sum of the three parts")
        power[name] = {"cell": fields[1], "internal": internal * 1e3, "switching": switching * 1e3,
                       "leakage": leakage * 1e3, "total": total * 1e3}
    return power


def read_sinks(path):
    sinks = {}
    for name, (number, fields) in read_table(path, SINKS_HEADER, "clock sinks table").items():
        row = dict(zip(SINKS_HEADER, fields))
        if row["class"] not in CLASSES:
            raise Failure(f"{path}:{number}: unknown class {row['class']}")
        if not (row["sinks"].isdigit() and row["flops"].isdigit()):
            raise Failure(f"{path}:{number}: sinks and flops must be counts")
        if row["class"] in REGISTERS and row["hold"] == "-":
            raise Failure(f"{path}:{number}: a register without a hold entry")
        sinks[name] = row
    return sinks


def read_report(path):
    if not path.is_file():
        raise Failure(f"no sign-off report at {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} has no figures ({error})") from None
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}: the power check gave no figures")
    return figures


def join(power, sinks):
    unknown = sorted(power.keys() - sinks.keys())
    if unknown:
        raise Failure(f"{len(unknown)} instances of the power table are not in the database, such as {unknown[0]}")
    missing = sorted(sinks.keys() - power.keys())
    if missing:
        raise Failure(f"{len(missing)} instances of the database have no power row, such as {missing[0]}")
    for name, row in power.items():
        if row["cell"] != sinks[name]["cell"]:
            raise Failure(f"{name} is {row['cell']} in the power table and {sinks[name]['cell']} in the database")
    return {name: power[name] | sinks[name] | {"cell": power[name]["cell"]} for name in power}


def table(title, header, rows, notes=()):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if column == 0 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "   " + "  ".join(cells).rstrip()

    body = [line(row) if any(row) else "" for row in text[1:]]
    lines = [f".. table:: {title}", "", rule, line(text[0]), rule] + body + [rule, ""]
    for note in notes:
        lines.append(note)
        lines.append("")
    print("\n".join(lines))


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f} %" if total else "-"


def group_of(row):
    if row["class"] in REGISTERS:
        return "sequential"
    if row["class"] in ("clock_tree", "clock_gate"):
        return "clock"
    if row["class"] == "macro":
        return "macro"
    return "combinational"


def cell_class(row):
    cell = row["cell"]
    if row["class"] == "scan_flop":
        return "Scan flops"
    if row["class"] in ("flop", "latch"):
        return "Other flops and latches"
    if row["class"] == "clock_tree":
        return "Clock tree repeaters"
    if row["class"] == "clock_gate":
        return "Clock gates"
    if row["class"] == "macro":
        return "Macros"
    if row["class"] == "physical":
        return "Physical cells"
    if cell.startswith("sg13g2_buf_"):
        return "Data buffers"
    if cell.startswith("sg13g2_dlygate"):
        return "Hold delay cells"
    return "Other logic"


def sums(rows):
    return len(rows), sum(row["total"] for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", type=Path, required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--sinks", type=Path, required=True, help="table written by scripts/clock_sinks.tcl")
    parser.add_argument("--report", type=Path, help="report.json of the same sign-off run")
    args = parser.parse_args()

    power = read_power(args.instances)
    sinks = read_sinks(args.sinks)
    report = read_report(args.report) if args.report else None
    rows = list(join(power, sinks).values())
    total = sum(row["total"] for row in rows)

    # Macro figure that the command adds in its sums only
    macros = [row for row in rows if row["class"] == "macro"]
    added = 0.0
    if report and macros:
        added = max(0.0, report["macro_power_mw"] - sum(row["total"] for row in macros))
        if added > 1e-6:
            for row in macros:
                row["total"] += added / len(macros)
            total += added

    if report and abs(total - report["power_mw"]) > 1e-3 * report["power_mw"]:
        raise Failure(f"the instances sum to {mw(total)} mW and the report gives {mw(report['power_mw'])} mW: "
                      "they are not from the same run")

    # Totals
    parts = {part: sum(row[part] for row in rows) for part in ("internal", "switching", "leakage")}
    groups = collections.Counter()
    for row in rows:
        groups[group_of(row)] += row["total"]
    names = [("Internal", "internal"), ("Switching", "switching"), ("Leakage", "leakage")]
    names_group = [("Clock", "clock"), ("Sequential", "sequential"), ("Combinational", "combinational"),
                   ("Macro", "macro")]
    if report:
        header = ["Part", "report.json mW", "Share", "Summed here mW"]
        lines = [[label, mw(report[f"{key}_power_mw"]), share(report[f"{key}_power_mw"], report["power_mw"]),
                  mw(parts[key])] for label, key in names]
        if added > 1e-6:
            lines.append(["Macro figure added", mw(added), share(added, report["power_mw"]), mw(added)])
        lines.append(["", "", "", ""])
        lines += [[label, mw(report[f"{key}_power_mw"]), share(report[f"{key}_power_mw"], report["power_mw"]),
                   mw(groups[key])] for label, key in names_group]
        lines.append(["Total", mw(report["power_mw"]), "100.0 %", mw(total)])
        source = ("The figures are the sign-off report's. The last column is summed from instances.tsv, "
                  "with the groups taken from the database.")
        apart = [f"{label.lower()} by {mw(groups[key] - report[f'{key}_power_mw'])} mW" for label, key in names_group
                 if abs(groups[key] - report[f"{key}_power_mw"]) > 1e-3 * report["power_mw"]]
        if apart:
            source += " The sums differ from the report in " + ", ".join(apart) + "."
    else:
        header = ["Part", "mW", "Share"]
        lines = [[label, mw(parts[key]), share(parts[key], total)] for label, key in names]
        lines.append(["", "", ""])
        lines += [[label, mw(groups[key]), share(groups[key], total)] for label, key in names_group]
        lines.append(["Total", mw(total), "100.0 %"])
        source = ("No sign-off report was given, so the figures are summed from instances.tsv, with the groups "
                  "taken from the database: registers are sequential, clock tree repeaters and clock gates are "
                  "clock.")
    table("Power by part and group", header, lines, [source])

    # Cell classes
    order = ["Scan flops", "Other flops and latches", "Clock tree repeaters", "Clock gates", "Data buffers",
             "Hold delay cells", "Other logic", "Physical cells", "Macros"]
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[cell_class(row)].append(row)
    lines = []
    for name in order:
        if by_class[name]:
            count, watts = sums(by_class[name])
            lines.append([name, count, mw(watts), share(watts, total)])
    lines.append(["Total", len(rows), mw(total), "100.0 %"])
    notes = []
    if added > 1e-6:
        notes.append(f"Each macro carries {mw(added / len(macros))} mW that the command adds to its row.")
    table("Power by cell class", ["Class", "Cells", "mW", "Share"], lines, notes)

    # Clock tree by cell
    tree = by_class["Clock tree repeaters"]
    lines = []
    for cell in sorted({row["cell"] for row in tree}):
        of_cell = [row for row in tree if row["cell"] == cell]
        leaf = [row for row in of_cell if row["role"] == "leaf"]
        dummy = [row for row in of_cell if row["role"] in ("load", "idle")]
        lines.append([cell, len(of_cell), mw(sums(of_cell)[1]), len(leaf), mw(sums(leaf)[1]), len(dummy),
                      mw(sums(dummy)[1])])
    leaf = [row for row in tree if row["role"] == "leaf"]
    dummy = [row for row in tree if row["role"] in ("load", "idle")]
    lines.append(["Total", len(tree), mw(sums(tree)[1]), len(leaf), mw(sums(leaf)[1]), len(dummy),
                  mw(sums(dummy)[1])])
    others = collections.Counter(row["role"] for row in tree if row["role"].startswith("data:"))
    notes = ["Leaf repeaters drive flop clock pins and nothing else. Dummy loads are repeaters on a clock net "
             "that lead to no clock pin."]
    if others:
        notes.append("Repeaters that drive data pins from a clock net: "
                     + ", ".join(f"{count} ({role[5:]})" for role, count in sorted(others.items())) + ".")
    table("Clock tree repeaters by cell", ["Cell", "Cells", "mW", "Leaf cells", "Leaf mW", "Dummy cells",
                                            "Dummy mW"], lines, notes)

    # Units
    units = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in rows:
        if row["class"] in ("clock_tree", "clock_gate", "physical"):
            continue
        unit = row["unit"] if row["unit"] != "-" else "(none)"
        kind = "flops" if row["class"] in REGISTERS else "macros" if row["class"] == "macro" else "logic"
        units[unit][kind].append(row)
    lines = []
    weight = {unit: sum(sums(rows)[1] for rows in kinds.values()) for unit, kinds in units.items()}
    for unit in sorted(units, key=lambda unit: (unit == "(none)", -weight[unit])):
        flops, logic, macro_rows = (units[unit][kind] for kind in ("flops", "logic", "macros"))
        connected = [row for row in logic if row["unit_from"] in ("fanout", "fanin")]
        whole = sums(flops)[1] + sums(logic)[1] + sums(macro_rows)[1]
        lines.append([unit, len(flops), mw(sums(flops)[1]), len(logic), mw(sums(logic)[1]), mw(sums(connected)[1]),
                      mw(sums(macro_rows)[1]), mw(whole), share(whole, total)])
    branches = collections.defaultdict(list)
    for row in rows:
        if row["class"] == "physical":
            branches["Physical cells"].append(row)
        elif row["class"] == "clock_gate":
            branches["Clock gates"].append(row)
        elif row["class"] == "clock_tree":
            side = "gated" if row["gate"] != "-" else "free-running"
            branches[f"Clock tree {row['root']}, {side}"].append(row)
    for name in sorted(branches):
        count, watts = sums(branches[name])
        lines.append([name, "", "", count, mw(watts), "", "", mw(watts), share(watts, total)])
    notes = [
        "A unit is the first part of a flat name (u_bank[0].u_bank.plane_0 is in u_bank[0]). Synthesis names "
        "most logic after a number, so such a cell joins the unit of the nearest named cells that it drives, "
        "or failing that of its drivers (the By connectivity column). Registers are entered at D alone, so the "
        "scan enable and reset trees stay in (none).",
        "The clock tree rows count the repeaters and gates themselves. OpenSTA counts a net's switching power at "
        "its driver, so they include the clock nets that they drive, flop clock pins included."]
    table("Power by unit", ["Unit", "Flops", "Flop mW", "Logic cells", "Logic mW", "By connectivity mW", "Macro mW",
                            "Total mW", "Share"], lines, notes)

    # Clock gating
    registers = [row for row in rows if row["class"] in REGISTERS]
    gated = [row for row in registers if row["gate"] != "-"]
    trunk = [row for row in registers if row["gate"] == "-"]
    by_mux = [row for row in trunk if row["hold"].startswith("mux2")]
    by_logic = [row for row in trunk if row["hold"] in ("level1", "level2")]
    tagged = [row for row in trunk if row["enable_tag"] == "yes"]
    missed = [row for row in tagged if not (row["hold"].startswith("mux2") or row["hold"] in ("level1", "level2"))]
    unrooted = [row for row in registers if "/" in row["root"] or row["root"] in ("none", "undriven")]
    lines = [["Behind a clock gate", *sums(gated)], ["On the free-running trunk", *sums(trunk)],
             ["Trunk, holding through a mux2", *sums(by_mux)],
             ["Trunk, holding through AND-OR feedback", *sums(by_logic)],
             ["Trunk, with an enable by synthesis name", *sums(tagged)],
             ["Trunk, enable by name but no hold found", *sums(missed)]]
    lines = [[label, count, mw(watts)] for label, count, watts in lines]
    notes = [
        "A flop holds through a mux2 when one data input of the mux2 at D carries the flop's own Q, through "
        "buffers. AND-OR feedback is an AND-OR, OR-AND, NAND, NOR, AND or OR cell at D that takes Q or Q_N "
        "directly, or through one inverter, NAND2, NOR2, a21oi or o21ai. It also catches some set and clear "
        "loops that are not enables. XOR forms (counters) and deeper logic are not looked at. Synthesis names "
        "a flop with an enable $_DFFE_ (or $_SDFFE_ and the like), which cross-checks the structural count."]
    if unrooted:
        notes.append(f"{len(unrooted)} registers take their clock from no port, such as {unrooted[0]['instance']} "
                     f"({unrooted[0]['root']}).")
    table("Flops and clock gating", ["Flops", "Cells", "mW"], lines, notes)

    lines = []
    gates = sorted((row for row in rows if row["class"] == "clock_gate"), key=lambda row: row["instance"])
    for gate in gates:
        behind = [row for row in gated if row["gate"] == gate["instance"]]
        branch = [row for row in tree if row["gate"] == gate["instance"]]
        lines.append([gate["instance"], gate["cell"], gate["flops"], mw(sums(behind)[1]), len(branch),
                      mw(sums(branch)[1] + gate["total"])])
    if lines:
        table("Clock gates", ["Gate", "Cell", "Flops", "Flop mW", "Repeaters", "Branch mW"], lines,
              ["The branch is the gate and the repeaters behind it, with the clock nets that they drive."])

    per_unit = collections.defaultdict(list)
    for row in trunk:
        per_unit[row["unit"] if row["unit"] != "-" else "(none)"].append(row)
    lines = []
    for unit in sorted(per_unit, key=lambda unit: -sums(per_unit[unit])[1]):
        flops = per_unit[unit]
        holding = [row for row in flops if row["hold"].startswith("mux2") or row["hold"] in ("level1", "level2")]
        lines.append([unit, len(flops), mw(sums(flops)[1]), sum(row["hold"].startswith("mux2") for row in flops),
                      sum(row["hold"] in ("level1", "level2") for row in flops), mw(sums(holding)[1]),
                      sum(row["enable_tag"] == "yes" for row in flops)])
    table("Free-running flops by unit", ["Unit", "Flops", "mW", "mux2 hold", "AND-OR hold", "Holding mW",
                                         "Enable by name"], lines)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
