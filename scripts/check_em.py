#!/usr/bin/env python3
"""DC electromigration of the supply grid: each segment's and via's current from the IR check against the technology LEF."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20

# PSM's node spacing (IRNetwork::initMinimumNodePitch): 10 um, or ten tracks
# of the layer where that is less. Nodes closer than this on one wire are
# merged, and a via larger than this is split into one node pair per cut.
NODE_PITCH_UM = 10
NODE_PITCH_TRACKS = 10


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


# Limits from the technology LEF
def read_limits(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the technology LEF {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        statements = [statement.split() for statement in body.split(";")]
        found = [words for words in statements if words and words[0] == "DCCURRENTDENSITY"]
        average = [words for words in found if len(words) > 1 and words[1] == "AVERAGE"]
        if not average:
            continue
        words = average[0]
        # A width or cut-area table would need its own lookup.
        if len(average) > 1 or len(words) != 3:
            fail(f"{path}: DCCURRENTDENSITY AVERAGE of {name} is not a single value: {' '.join(words)}")
        try:
            value = float(words[2])
        except ValueError:
            fail(f"{path}: DCCURRENTDENSITY AVERAGE of {name} is not a number: {words[2]}")
        if not value > 0:
            fail(f"{path}: DCCURRENTDENSITY AVERAGE of {name} is {value}")
        limits[name] = (kind.group(1), value)
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY AVERAGE")
    return limits


# Shapes from the database
def dump_shapes(odb, nets, out, openroad):
    if not Path(odb).is_file():
        fail(f"no database at {odb}")
    table = out / "em_shapes.tsv"
    log = out / "em_shapes.log"
    if table.exists():
        table.unlink()
    environment = dict(os.environ, EM_ODB=str(odb), EM_NETS=" ".join(nets), EM_OUT=str(table))
    command = [openroad, "-no_splash", "-exit", str(ROOT / "scripts" / "em_shapes.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    except FileNotFoundError:
        fail(f"{openroad} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the shape dump timed out; see {log}")
    if result.returncode != 0 or not table.is_file() or re.search(r"^(Error|\[ERROR)", log.read_text(), re.M):
        fail(f"the shape dump failed; see {log}")
    return table


class Layout:
    def __init__(self):
        self.dbu = None
        self.layers = {}
        self.cut_between = {}
        self.wires = defaultdict(list)
        self.masters = {}
        self.vias = defaultdict(list)
        self.pin_shapes = defaultdict(list)
        self.instances = []

    def node_pitch(self, layer):
        _, _, pitch = self.layers[layer]
        return min(NODE_PITCH_UM * self.dbu, NODE_PITCH_TRACKS * max(1, pitch))

    def radius(self, layer):
        return self.node_pitch(layer) // 2


def read_layout(path, nets):
    layout = Layout()
    order = []
    counts = {"layer": 5, "wire": 8, "viadef": 6, "cut": 6, "enclosure": 7, "via": 9, "pinshape": 8}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the shape table {path}: {error.strerror}")
    with stream:
        for number, text in enumerate(stream, 1):
            fields = text.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "units" and len(fields) == 2:
                    layout.dbu = int(fields[1])
                elif kind == "inst" and len(fields) >= 13 and len(fields) % 2 == 1:
                    name, master, role, orient = fields[1:5]
                    numbers = [int(value) for value in fields[5:13]]
                    pins = dict(zip(fields[13::2], fields[14::2]))
                    layout.instances.append((name.replace("\\", ""), master, role, orient, *numbers, pins))
                elif counts.get(kind) != len(fields):
                    raise ValueError
                elif kind == "layer":
                    layout.layers[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
                    order.append(fields[1])
                elif kind == "wire":
                    layout.wires[fields[1], fields[2]].append((*map(int, fields[3:7]), fields[7]))
                elif kind == "viadef":
                    layout.masters[fields[1]] = {"cut": fields[2], "bottom": fields[3], "top": fields[4],
                                                 "cuts": int(fields[5]), "centers": [], "enclosures": []}
                elif kind == "cut":
                    x0, y0, x1, y1 = map(int, fields[2:6])
                    layout.masters[fields[1]]["centers"].append(((x0 + x1) // 2, (y0 + y1) // 2))
                elif kind == "enclosure":
                    layout.masters[fields[1]]["enclosures"].append((fields[2], *map(int, fields[3:7])))
                elif kind == "via":
                    layout.vias[fields[1]].append((fields[2], *map(int, fields[3:9])))
                elif kind == "pinshape":
                    layout.pin_shapes[fields[1], fields[2]].append((fields[3], *map(int, fields[4:8])))
                else:
                    raise ValueError
            except (ValueError, KeyError):
                fail(f"{path}:{number}: unparsed line: {text.strip()[:120]}")
    if not layout.dbu:
        fail(f"{path} gives no database units")

    levels = [name for name in order if layout.layers[name][0] == "ROUTING"]
    for lower, upper in zip(levels, levels[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        if len(between) == 1 and layout.layers[between[0]][0] == "CUT":
            layout.cut_between[lower, upper] = between[0]

    # Via enclosures are part of each layer's metal
    for net in nets:
        for master, x, y, *_ in layout.vias[net]:
            for layer, x0, y0, x1, y1 in layout.masters[master]["enclosures"]:
                layout.wires[net, layer].append((x + x0, y + y0, x + x1, y + y1, "VIA"))

    # Instance supply pins, placed by each instance's orientation
    turn = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
            "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}
    for name, master, role, orient, ox, oy, bx0, by0, bx1, by1, width, height, pins in layout.instances:
        if orient not in turn:
            fail(f"instance {name} has orientation {orient}")
        a, b, c, d = turn[orient]

        def place(x0, y0, x1, y1):
            xs = (a * x0 + b * y0, a * x1 + b * y1)
            ys = (c * x0 + d * y0, c * x1 + d * y1)
            return min(xs) + ox, min(ys) + oy, max(xs) + ox, max(ys) + oy

        if place(0, 0, width, height) != (bx0, by0, bx1, by1):
            fail(f"instance {name}: its outline does not follow from orientation {orient}")
        kind = "MACRO PIN" if role == "block" else "CELL PIN"
        for pin, net in pins.items():
            for layer, *box in layout.pin_shapes[master, pin]:
                layout.wires[net, layer].append((*place(*box), kind))
    return layout


class Grid:
    """Shapes or points in square buckets."""

    def __init__(self, size):
        self.size = size
        self.cells = defaultdict(list)

    def span(self, x0, y0, x1, y1):
        for i in range(x0 // self.size, x1 // self.size + 1):
            for j in range(y0 // self.size, y1 // self.size + 1):
                yield i, j

    def add(self, item, box):
        for key in self.span(*box):
            self.cells[key].append(item)

    def near(self, box):
        found = {}
        for key in self.span(*box):
            for item in self.cells.get(key, ()):
                found[id(item)] = item
        return found.values()


def wire_width(grid, node0, node1):
    """Narrowest drawn width along a wire row, taking at each point the widest shape that holds it."""
    (x0, y0), (x1, y1) = node0, node1
    along_x = abs(x1 - x0) > abs(y1 - y0)  # PSM's own choice of length and width
    if along_x:
        start, end, low, high = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    else:
        start, end, low, high = min(y0, y1), max(y0, y1), min(x0, x1), max(x0, x1)
    box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    spans = []
    for shape in grid.near(box):
        sx0, sy0, sx1, sy1, kind = shape
        if along_x:
            first, last, across_low, across_high, width = sx0, sx1, sy0, sy1, sy1 - sy0
        else:
            first, last, across_low, across_high, width = sy0, sy1, sx0, sx1, sx1 - sx0
        if across_low <= low and high <= across_high and first <= end and last >= start:
            spans.append((max(first, start), min(last, end), width, kind))
    if not spans:
        return None
    cuts = sorted({start, end} | {value for span in spans for value in span[:2]})
    narrowest = None
    for left, right in zip(cuts, cuts[1:]):
        holding = [(width, kind) for first, last, width, kind in spans if first <= left and right <= last]
        if not holding:
            return None
        widest = max(holding, key=lambda item: (item[0], item[1] == "MACRO PIN", item[1] != "CELL PIN"))
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


def read_currents(path):
    if not path.is_file():
        fail(f"no current file {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}:1: unparsed header: {','.join(header or [])}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values) or not row[0] or not row[3]:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {','.join(row)[:120]}")
            rows.append((number, row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def judge(net, rows, layout, limits, path):
    dbu = layout.dbu
    wire_grids = {}
    for (wire_net, layer), shapes in layout.wires.items():
        if wire_net == net:
            grid = wire_grids[layer] = Grid(BUCKET_UM * dbu)
            for shape in shapes:
                grid.add(shape, shape[:4])

    # Vias by cut layer. PSM gives a via smaller than the node spacing of its
    # layers one node pair at its centre, and a larger one a node pair per cut.
    via_grids = defaultdict(lambda: Grid(BUCKET_UM * dbu))
    for master_name, x, y, bx0, by0, bx1, by1 in layout.vias[net]:
        master = layout.masters[master_name]
        pitch = min(layout.node_pitch(master["bottom"]), layout.node_pitch(master["top"]))
        split = max(bx1 - bx0, by1 - by0) >= pitch
        points = [(x + cx, y + cy) for cx, cy in master["centers"]] if split else [(x, y)]
        via = (master, split, points, (x, y))
        for px, py in points:
            via_grids[master["cut"]].add(via, (px, py, px, py))

    results = []
    for number, layer0, x0, y0, layer1, x1, y1, current in rows:
        where = f"{path}:{number}"
        node0 = (round(x0 * dbu), round(y0 * dbu))
        node1 = (round(x1 * dbu), round(y1 * dbu))
        for layer in (layer0, layer1):
            if layer not in layout.layers or layout.layers[layer][0] != "ROUTING":
                fail(f"{where}: {layer} is not a routing layer of the database")
        if layer0 == layer1:
            if layer0 not in limits:
                fail(f"{where}: {layer0} has no DCCURRENTDENSITY AVERAGE in the LEF")
            if node0 == node1:
                fail(f"{where}: a wire row of no length")
            found = wire_width(wire_grids[layer0], node0, node1) if layer0 in wire_grids else None
            if found is None:
                fail(f"{where}: no {net} shape on {layer0} holds the segment "
                     f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
            width, kind = found
            limit = limits[layer0][1] * width / dbu
            kind = kind.lower() if kind in ("MACRO PIN", "CELL PIN") else "wire"
            results.append((layer0, kind, current * 1e3 / limit,
                            current, width / dbu, None, limit, (x0 + x1) / 2, (y0 + y1) / 2))
            continue

        if layout.layers[layer0][1] > layout.layers[layer1][1]:
            layer0, node0, layer1, node1 = layer1, node1, layer0, node0
        cut = layout.cut_between.get((layer0, layer1))
        if cut is None:
            fail(f"{where}: {layer0} and {layer1} are not adjacent routing layers")
        if cut not in limits:
            fail(f"{where}: {cut} has no DCCURRENTDENSITY AVERAGE in the LEF")
        # A node of the row is the node that PSM kept when it merged the
        # nodes within half the node spacing, so the via's own node lies
        # within that distance of it on both layers.
        reach0, reach1 = layout.radius(layer0), layout.radius(layer1)
        reach = max(reach0, reach1)
        box = (min(node0[0], node1[0]) - reach, min(node0[1], node1[1]) - reach,
               max(node0[0], node1[0]) + reach, max(node0[1], node1[1]) + reach)
        matched = []
        for master, split, points, _ in via_grids[cut].near(box):
            if master["bottom"] != layer0 or master["top"] != layer1:
                continue
            for px, py in points:
                if (max(abs(px - node0[0]), abs(py - node0[1])) <= reach0
                        and max(abs(px - node1[0]), abs(py - node1[1])) <= reach1):
                    matched.append((split, master["cuts"]))
                    break
        if not matched:
            fail(f"{where}: no {net} via on {cut} matches the row "
                 f"{layer0} ({x0:g}, {y0:g}) to {layer1} ({x1:g}, {y1:g})")
        # A row is one PSM via resistor, and its cuts share the current
        # evenly. A whole via is one resistor of all its cuts, unless another
        # whole via was merged into the same nodes, so the smallest matching
        # via counts. The per-cut resistors of a split via are merged in
        # groups that the current file does not show, so its row is taken to
        # pass through a single cut.
        split = any(is_split for is_split, _ in matched)
        cuts = 1 if split else min(count for _, count in matched)
        limit = limits[cut][1] * cuts
        results.append((cut, "split via" if split else "via", current * 1e3 / limit, current, None, cuts, limit,
                        (x0 + x1) / 2, (y0 + y1) / 2))
    return results


def nearest_instances(layout, places):
    if not layout.instances:
        return ["" for _ in places]
    dbu = layout.dbu
    names = [instance[0] for instance in layout.instances]
    boxes = np.array([instance[6:10] for instance in layout.instances], dtype=float) / dbu
    blocks = np.array([instance[2] == "block" for instance in layout.instances])
    found = []
    for x, y in places:
        dx = np.maximum(np.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
        dy = np.maximum(np.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        distance = np.hypot(dx, dy)
        inside = np.flatnonzero((distance == 0) & blocks)
        index = inside[0] if len(inside) else int(np.argmin(distance))
        found.append(f"{names[index]} ({distance[index]:.1f} um)" if distance[index] else names[index])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="final database")
    parser.add_argument("--ir", required=True, help="folder of the IR check's NET.current.csv")
    parser.add_argument("--lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--out", required=True, help="folder for em.csv and the shape table")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--shapes", help="a shape table written before, in place of --odb")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    try:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        limits = read_limits(args.lef)
        currents = {net: read_currents(Path(args.ir) / f"{net}.current.csv") for net in args.nets}
        if args.shapes:
            table = Path(args.shapes)
        elif args.odb:
            table = dump_shapes(args.odb, args.nets, out, args.openroad)
        else:
            fail("give --odb or --shapes")
        layout = read_layout(table, args.nets)

        groups = {}
        over = []
        for net in args.nets:
            for result in judge(net, currents[net], layout, limits, Path(args.ir) / f"{net}.current.csv"):
                key = (net, result[0], result[1])
                count, worst = groups.get(key, (0, None))
                groups[key] = (count + 1, result if worst is None or result[2] > worst[2] else worst)
                if result[2] > 1.0:
                    over.append((net, result))
    except Failure as error:
        print(f"check_em: FAIL {error}")
        return 1

    order = {name: index for index, name in enumerate(layout.layers)}
    keys = sorted(groups, key=lambda key: (key[0], order.get(key[1], 0), key[2]))
    near = nearest_instances(layout, [groups[key][1][7:9] for key in keys])
    columns = ["net", "layer", "kind", "rows", "worst_fraction", "current_ma", "width_um", "cuts",
               "limit_ma", "x_um", "y_um", "nearest"]
    table = []
    for key, instance in zip(keys, near):
        count, (layer, kind, fraction, current, width, cuts, limit, x, y) = groups[key]
        table.append([key[0], layer, kind, count, f"{fraction:.4f}", f"{current * 1e3:.4g}",
                      "" if width is None else f"{width:g}", "" if cuts is None else cuts,
                      f"{limit:.4g}", f"{x:.3f}", f"{y:.3f}", instance])
    with open(out / "em.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        writer.writerows(table)

    widths = [max(len(str(row[index])) for row in [columns] + table) for index in range(len(columns))]
    for row in [columns] + table:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    worst = max(table, key=lambda row: float(row[4]))
    print(f"check_em: worst {worst[4]} of the limit, {worst[0]} {worst[1]} {worst[2]} at ({worst[9]}, {worst[10]})")
    if over:
        for net, (layer, kind, fraction, current, width, cuts, limit, x, y) in sorted(over, key=lambda item: -item[1][2])[:10]:
            print(f"check_em: over {net} {layer} {kind} {fraction:.3f} of {limit:.4g} mA at ({x:.3f}, {y:.3f})")
        print(f"check_em: FAIL {len(over)} segments or vias over their DC limit")
        return 1
    print(f"check_em: PASS {sum(count for count, _ in groups.values())} segments and vias within their DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
