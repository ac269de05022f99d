"""Abstract LEF of the final layout with antenna areas and pin cut-outs, checked before it is kept.

Run under openroad -python, which brings the odb module.
"""

import argparse
import os
import pathlib
import re
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = {"Metal2", "Metal3"}
SUPPLY_LAYER = "TopMetal1"

# Pin sides as placed by the floorplan, first match wins
SIDES = [("station_", "west"), ("result_", "east"), ("", "north")]


def cell_antennas(paths):
    """{master: {pin: (gate area, diffusion area)}} from the cells' LEFs, largest entry of each kind."""
    found = {}
    for path in paths:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                found.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
                found[master].setdefault(pin, (0.0, 0.0))
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                pin = None if words[1] == pin else pin
                master = None if words[1] == master else master
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                gate, diffusion = found[master][pin]
                value = float(words[1])
                if words[0] == "ANTENNAGATEAREA":
                    gate = max(gate, value)
                else:
                    diffusion = max(diffusion, value)
                found[master][pin] = (gate, diffusion)
    return found


def port_antennas(block, cells):
    """{port: (statement, value)} for every signal port, and the faults met on the way."""
    values = {}
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net else []
        if bterm.getIoType() == "INPUT":
            area = 0.0
            for iterm in iterms:
                if not iterm.isInputSignal():
                    continue
                mterm = iterm.getMTerm()
                master = mterm.getMaster().getName()
                gate, diffusion = cells.get(master, {}).get(mterm.getName(), (None, None))
                if gate is None:
                    faults.append(f"{name}: no antenna data for {master}/{mterm.getName()}")
                elif gate == 0.0 and diffusion == 0.0:
                    faults.append(f"{name}: {master}/{mterm.getName()} has neither gate nor diffusion area")
                area += gate or 0.0
            values[name] = ("ANTENNAGATEAREA", area)
        elif bterm.getIoType() == "OUTPUT":
            drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
            if len(drivers) != 1:
                faults.append(f"{name}: {len(drivers)} drivers")
                continue
            mterm = drivers[0].getMTerm()
            master = mterm.getMaster().getName()
            _, diffusion = cells.get(master, {}).get(mterm.getName(), (0.0, 0.0))
            values[name] = ("ANTENNADIFFAREA", diffusion)
        else:
            faults.append(f"{name}: direction {bterm.getIoType()}")
    for name, (statement, value) in values.items():
        if value <= 0.0:
            faults.append(f"{name}: {statement} is {value}")
    return values, faults


def cut(width, height, holes):
    """Rectangles that cover the die less the holes, in database units."""
    holes = [(max(0, x0), max(0, y0), min(width, x1), min(height, y1)) for x0, y0, x1, y1 in holes]
    rows = sorted({0, height, *(y for hole in holes for y in (hole[1], hole[3]))})
    bands = []
    for bottom, top in zip(rows, rows[1:]):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 <= bottom and y1 >= top)
        free = []
        start = 0
        for x0, x1 in spans:
            if x0 > start:
                free.append((start, x0))
            start = max(start, x1)
        if start < width:
            free.append((start, width))
        if bands and bands[-1][2] == free and bands[-1][1] == bottom:
            bands[-1][1] = top
        else:
            bands.append([bottom, top, free])
    return [(x0, bottom, x1, top) for bottom, top, free in bands for x0, x1 in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--raw", required=True, help="write_abstract_lef output")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDefUnits()
    die = block.getDieArea()
    width, height = die.xMax(), die.yMax()
    if (die.xMin(), die.yMin()) != (0, 0):
        sys.exit(f"abstract: the die starts at {die.xMin()}, {die.yMin()}, not at the origin")

    cells = cell_antennas(args.cell_lefs)
    values, faults = port_antennas(block, cells)
    for master in sorted({inst.getMaster().getName() for inst in block.getInsts()} - set(cells)):
        faults.append(f"{master}: in the layout but in none of the cell LEFs")

    # Pin shapes by port and layer, from the database
    shapes = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                shapes.setdefault(bterm.getName(), []).append(
                    (layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Pins: side, layer and supply checks
    for name, boxes in shapes.items():
        bterm = block.findBTerm(name)
        layers = {layer for layer, *_ in boxes}
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                faults.append(f"{name}: supply pin on {sorted(layers)}")
            continue
        if not layers <= SIGNAL_LAYERS:
            faults.append(f"{name}: pin on {sorted(layers)}")
        side = next(side for prefix, side in SIDES if name.startswith(prefix))
        for _, x0, y0, x1, y1 in boxes:
            if not {"west": x0 == 0, "east": x1 == width, "north": y1 == height}[side]:
                faults.append(f"{name}: not on the {side} edge")

    # Obstructions on every layer, with each pin cut out at the layer's spacing
    obstructions = []
    for layer in LAYERS:
        spacing = tech.findLayer(layer).getSpacing()
        holes = [(x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing)
                 for boxes in shapes.values() for pin_layer, x0, y0, x1, y1 in boxes if pin_layer == layer]
        obstructions.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in cut(width, height, holes):
            obstructions.append(f"      RECT {x0 / units:g} {y0 / units:g} {x1 / units:g} {y1 / units:g} ;")

    # Antenna statements after each signal pin's USE line, and the new OBS
    lines = []
    pin = None
    skipping = False
    written = set()
    for line in pathlib.Path(args.raw).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if words[:1] == ["OBS"]:
            skipping = True
            lines.append(line)
            lines.extend(obstructions)
            continue
        if skipping:
            if words == ["END"]:
                skipping = False
                lines.append(line)
            continue
        lines.append(line)
        if pin in values and words[:2] == ["USE", "SIGNAL"]:
            statement, value = values[pin]
            if statement == "ANTENNAGATEAREA":
                lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"    {statement} {value:.4f} ;")
            written.add(pin)
    text = "\n".join(lines) + "\n"

    # The abstract as written
    pins = re.findall(r"^\s*PIN (\S+)", text, re.MULTILINE)
    if sorted(pins) != sorted(bterm.getName() for bterm in block.getBTerms()):
        faults.append(f"{len(pins)} pins in the LEF, {len(list(block.getBTerms()))} ports in the database")
    for name in sorted(set(values) - written):
        faults.append(f"{name}: no antenna statement written")
    if re.search(r"LAYER TopMetal2\b", text):
        faults.append("shapes on TopMetal2")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size or (round(float(size[1]) * units), round(float(size[2]) * units)) != (width, height):
        faults.append("SIZE differs from the die")
    obstructed = re.findall(r"^\s*LAYER (\S+) ;", text.split("  OBS", 1)[-1], re.MULTILINE)
    if obstructed != LAYERS:
        faults.append(f"obstructions on {obstructed}")

    # Read back beside the technology LEF, as a top level would
    output = pathlib.Path(args.output)
    if not faults:
        output.write_text(text)
        reader = odb.dbDatabase.create()
        odb.read_lef(reader, args.tech_lef)
        odb.read_lef(reader, str(output))
        master = reader.findMaster(block.getName())
        read = {mterm.getName(): mterm for mterm in master.getMTerms()} if master else {}
        for name, (statement, value) in values.items():
            mterm = read.get(name)
            if statement == "ANTENNAGATEAREA":
                areas = mterm.getDefaultAntennaModel().getGateArea() if mterm and mterm.hasDefaultAntennaModel() else []
            else:
                areas = mterm.getDiffArea() if mterm else []
            if [round(area, 4) for area, _ in areas] != [round(value, 4)]:
                faults.append(f"{name}: read back as {areas}, written {statement} {value:.4f}")

    if faults:
        for fault in faults:
            print(f"abstract: {fault}")
        output.unlink(missing_ok=True)
        print(f"abstract: FAIL {len(faults)} faults, nothing written")
        return 1
    inputs = sum(1 for statement, _ in values.values() if statement == "ANTENNAGATEAREA")
    print(f"abstract: PASS {len(pins)} pins, {inputs} with gate area, {len(values) - inputs} with diffusion area, "
          f"obstructions on {len(LAYERS)} layers; wrote {args.output}")
    return 0


# openroad -python turns every sys.exit into exit code 1 with a traceback, so
# a pass returns normally and a failure leaves by os._exit.
if __name__ == "__main__":
    if main():
        sys.stdout.flush()
        os._exit(1)
