#!/usr/bin/env python3
"""Hold the placed fringe_engine and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# targets
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
MACRO_COUNT = 8
ASPECT_RATIO = (1.48, 1.52)
UTILIZATION = (0.47, 0.60)
KEEP_OUT_UM = 5.0
BANK_CHANNEL_UM = (170.0, 200.0)
STATION_SPAN_UM = 100.0
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CORE_CHAINS = 8
CHAIN_SPREAD = 1.1
SETTINGS = {
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
    "CORNERS": "slow fast",
    "NUM_CORES": "8",
    "CTS_CLUSTER_SIZE": "8",
}
FIRST_STAGE = re.compile(r"(_sync|_reset)[./]stage1(_reg)?\b")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
PASS_THROUGH = {"A": "X", "CLK": "GCLK"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail=""):
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1
        return ok


def read_settings(path, settings=None):
    """Read make assignments, following includes below the configuration's own folder."""
    settings = {} if settings is None else settings
    flow_dir = os.path.dirname(os.path.abspath(path))
    with open(path) as stream:
        for line in stream:
            include = re.match(r"\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$", line)
            if include:
                read_settings(os.path.join(flow_dir, include.group(1)), settings)
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(report, settings):
    for key, wanted in SETTINGS.items():
        found = settings.get(key)
        report.item(found == wanted, f"setting {key}", f"{found!r}, wanted {wanted!r}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(report, block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item(ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1], "outline", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {ratio:.3f} to 1")
    return die, core


def check_macros(report, block, core):
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == WITHDRAWN:
            report.item(False, "withdrawn macro", inst.getName())
        if not master.isBlock():
            continue
        if master.getName() != MACRO:
            report.item(False, f"macro master of {inst.getName()}", master.getName())
            continue
        match = re.search(r"u_bank\\?\[(\d)\\?\].*u_plane([01])[./]u_sram$", inst.getName())
        if match is None:
            report.item(False, f"macro name {inst.getName()}", "not a bank plane")
            continue
        macros[(int(match.group(1)), int(match.group(2)))] = inst
    report.item(len(macros) == MACRO_COUNT, "macro count", f"{len(macros)} of {MACRO_COUNT}")
    if len(macros) != MACRO_COUNT:
        return {}

    boxes = {key: box_um(block, inst.getBBox()) for key, inst in macros.items()}
    for (bank, plane), inst in sorted(macros.items()):
        box = boxes[(bank, plane)]
        label = f"bank {bank} plane {plane}"
        report.item(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{label} fixed", inst.getPlacementStatus())
        report.item(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                    f"{label} inside core", " ".join(f"{value:.2f}" for value in box))
        location = inst.getLocation()
        report.item(location[0] % 5 == 0 and location[1] % 5 == 0, f"{label} on manufacturing grid")
        wanted = "MX" if plane else "R0"
        report.item(inst.getOrient() == wanted, f"{label} orientation", f"{inst.getOrient()}, wanted {wanted}")
    keys = sorted(boxes)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                report.item(False, f"macros of banks {first} and {second} overlap")

    for bank in range(4):
        upper, lower = boxes[(bank, 0)], boxes[(bank, 1)]
        channel = upper[1] - lower[3]
        report.item(BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1] and abs(upper[0] - lower[0]) < 0.01,
                    f"bank {bank} sandwich", f"plane 0 over plane 1, channel {channel:.1f} um")
    report.item(boxes[(0, 0)][2] <= boxes[(1, 0)][0] and boxes[(2, 0)][2] <= boxes[(3, 0)][0],
                "banks 0 and 2 west of banks 1 and 3")
    report.item(boxes[(2, 0)][3] <= boxes[(0, 1)][1] and boxes[(3, 0)][3] <= boxes[(1, 1)][1],
                "banks 0 and 1 above banks 2 and 3")
    return boxes


def check_keep_outs(report, block, boxes):
    zones = [[box[0] - KEEP_OUT_UM, box[1] - KEEP_OUT_UM, box[2] + KEEP_OUT_UM, box[3] + KEEP_OUT_UM] for box in boxes.values()]
    west_edge = max(box[2] for key, box in boxes.items() if key[0] % 2 == 0)
    east_edge = min(box[0] for key, box in boxes.items() if key[0] % 2 == 1)
    for plane in (0, 1):
        for upper in (True, False):
            bank = 0 if upper else 2
            zones.append([west_edge, boxes[(bank, plane)][1], east_edge, boxes[(bank, plane)][3]])
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(inst.getName())
    report.item(not intruders, "macro keep-outs", f"{len(intruders)} cells inside" + (f", e.g. {intruders[0]}" if intruders else ""))


def check_utilization(report, block, core, boxes):
    cell_area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                    for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    report.item(UTILIZATION[0] <= utilization <= UTILIZATION[1], "utilization",
                f"{100 * utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, {core_area:.0f} um2 core)")


def side_of(block, die, bterm):
    placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" and pin.getBoxes()]
    if not placed:
        return None, None, None
    box = box_um(block, placed[0].getBBox())
    layer = placed[0].getBoxes()[0].getTechLayer().getName()
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    tolerance = 1.0
    if box[0] <= die[0] + tolerance:
        return "west", center, layer
    if box[2] >= die[2] - tolerance:
        return "east", center, layer
    if box[3] >= die[3] - tolerance:
        return "north", center, layer
    if box[1] <= die[1] + tolerance:
        return "south", center, layer
    return "inside", center, layer


def check_pins(report, block, die, core, boxes):
    west_region_end = min(box[0] for box in boxes.values())
    lower_top = max(box[3] for key, box in boxes.items() if key[0] >= 2)
    upper_bottom = min(box[1] for key, box in boxes.items() if key[0] < 2)
    middle = (core[1] + core[3]) / 2
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            report.item(layers == {SUPPLY_PIN_LAYER}, f"supply pins of {bterm.getName()}", " ".join(sorted(layers)))
            continue
        count += 1
        name = bterm.getName()
        side, center, layer = side_of(block, die, bterm)
        if name.startswith("station_"):
            wanted = "west"
            ok = side == wanted and abs(center[1] - middle) <= STATION_SPAN_UM
        elif name.startswith("result_"):
            wanted = "east"
            ok = side == wanted and lower_top <= center[1] <= upper_bottom
        else:
            wanted = "north"
            ok = side == wanted and center[0] <= west_region_end
        ok = ok and layer in SIGNAL_LAYERS
        if not ok:
            misplaced.append(f"{name} on {side} ({layer}), wanted {wanted}")
    report.item(count == 126, "signal pin count", f"{count}, wanted 126")
    report.item(not misplaced, "pin sides", f"{len(misplaced)} misplaced" + (f", e.g. {misplaced[0]}" if misplaced else ""))


def check_layers(report, block):
    tech = block.getTech() if hasattr(block, "getTech") else block.getDataBase().getTech()
    top = tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    report.item(not high, "signal wires at most on Metal5", f"{len(high)} nets above")
    chip_shapes = 0
    for net in block.getNets():
        for special in net.getSWires():
            chip_shapes += sum(1 for box in special.getWires() if box.getTechLayer() is not None and box.getTechLayer().getName() == CHIP_LAYER)
    report.item(chip_shapes == 0, f"nothing on {CHIP_LAYER}", f"{chip_shapes} supply shapes")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net):
    """Follow a clock or chain net back through buffers and clock gates to its port."""
    seen = 0
    while net is not None and seen < 64:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        iterm = driver_of(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        pin = None
        for input_name, output_name in PASS_THROUGH.items():
            if iterm.getMTerm().getName() == output_name and inst.findITerm(input_name) is not None:
                pin = input_name
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
        seen += 1
    return None


def check_scan(report, block, not_inserted):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sg13g2_slgcp")]
    plain = [inst.getName() for inst in flops if inst.getMaster().getName() not in SCAN_FLOPS]
    report.item(not plain, "every flop a scan flop", f"{len(flops)} flops, {len(plain)} not {' or '.join(SCAN_FLOPS)}" + (f", e.g. {plain[0]}" if plain else ""))

    chains = {}
    for index in range(CORE_CHAINS):
        chains[f"scan_out[{index}]"] = "core_clk"
    chains["scan_ring_out"] = "ring_clk"
    lengths = {}
    members = set()
    problems = []
    for port, clock in chains.items():
        bterm = block.findBTerm(port)
        net = bterm.getNet() if bterm is not None else None
        length = 0
        last = None
        while net is not None:
            driver = driver_of(net)
            if driver is None:
                break
            inst = driver.getInst()
            if inst.getMaster().getName() in SCAN_FLOPS:
                if last is None and FIRST_STAGE.search(inst.getName()):
                    problems.append(f"{port} chain ends on the synchroniser first stage {inst.getName()}")
                if inst.getName() in members:
                    problems.append(f"{inst.getName()} on two chains")
                    break
                members.add(inst.getName())
                if source_port(inst.findITerm("CLK").getNet()) != clock:
                    problems.append(f"{inst.getName()} on the {clock} chain has another clock")
                last = last or inst
                length += 1
                net = inst.findITerm("SCD").getNet()
            elif driver.getMTerm().getName() == "X" and inst.findITerm("A") is not None:
                net = inst.findITerm("A").getNet()
            else:
                break
        start = net.getBTerms()[0].getName() if net is not None and net.getBTerms() else None
        wanted_start = port.replace("_out", "_in")
        if length and start != wanted_start:
            problems.append(f"{port} chain starts at {start}, not {wanted_start}")
        lengths[port] = length
    stitched = any(lengths.values())

    if not stitched:
        if not_inserted:
            print("check_floorplan: NOTE scan chains are not stitched yet, so they are not checked")
        else:
            report.item(False, "scan chains", "none stitched; pass --scan-not-inserted while scan is not yet inserted")
        return
    report.item(not not_inserted, "scan chains stitched", "remove --scan-not-inserted" if not_inserted else "")
    core = [lengths[f"scan_out[{index}]"] for index in range(CORE_CHAINS)]
    report.item(min(core) > 0 and max(core) <= CHAIN_SPREAD * min(core), "core chains balanced", " ".join(map(str, core)))
    report.item(lengths["scan_ring_out"] > 0, "ring chain", f"{lengths['scan_ring_out']} flops")
    report.item(len(members) == len(flops), "every flop on a chain", f"{len(members)} of {len(flops)}")
    report.item(not problems, "chain order and clocks", problems[0] if problems else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--scan-not-inserted", action="store_true",
                        help="chains are not stitched yet; say so instead of failing")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("check_floorplan: FAIL openroad is not installed")
            return 1
        return subprocess.run([openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]]).returncode

    report = Report()
    check_settings(report, read_settings(args.config))
    if not os.path.isfile(args.odb):
        report.item(False, "database", f"{args.odb} is missing")
        return 1
    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        report.item(False, "database", f"{args.odb} has no block")
        return 1

    die, core = check_outline(report, block)
    boxes = check_macros(report, block, core)
    if boxes:
        check_keep_outs(report, block, boxes)
        check_utilization(report, block, core, boxes)
        check_pins(report, block, die, core, boxes)
    check_layers(report, block)
    check_scan(report, block, args.scan_not_inserted)

    verdict = "PASS" if not report.failures else f"FAIL ({report.failures} items)"
    print(f"check_floorplan: {verdict}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
