#!/usr/bin/env python3
"""Scan replacement and chain stitching of a synthesized netlist, in the flow's chain file format."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "scan_shift"))

from connectivity import Connectivity  # noqa: E402
from liberty import read_liberty  # noqa: E402
from netlist import CONST1, Instance, NetlistError, read_netlist, write_netlist  # noqa: E402

SCAN_CELL = "sg13g2_sdfrbpq_1"
BUFFER_CELL = "sg13g2_buf_4"


def port_bit(module, text):
    name, _, index = text.partition("[")
    if name not in module.ports:
        raise NetlistError(f"no port {name}")
    if index:
        return (name, int(index.rstrip("]")))
    return (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="fringe_engine")
    parser.add_argument("--output", required=True, help="stitched netlist to write")
    parser.add_argument("--chains", required=True, help="chain file to write")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--core-chains", type=int, default=8)
    parser.add_argument("--scan-enable", default="scan_enable")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    module = read_netlist(args.netlist, args.top)
    design = Connectivity(module, cells)
    if design.unknown_cells:
        print(f"stitch: no Liberty cell for {', '.join(sorted(design.unknown_cells))}, "
              "so their pins count as loads")

    # Scan replacement
    flops = []
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None or not cell.sequential or cell.clock_gate:
            continue
        if cell.scan is None and "CLK" in cell.directions and "D" in cell.directions:
            instance.cell = SCAN_CELL
            instance.pins.setdefault("RESET_B", [CONST1])
        if instance.cell == SCAN_CELL:
            flops.append(instance)
        else:
            print(f"stitch: {instance.name} is a {instance.cell}, which is left out of the chains")

    # Domains by clock root
    domains = {args.core_clock: [], args.ring_clock: []}
    for flop in flops:
        trace = design.trace(flop.pins["CLK"][0], through_clock_gates=True)
        if trace.kind != "port" or trace.source[0] not in domains:
            print(f"stitch: FAIL {flop.name} is clocked from {trace.describe()}")
            return 1
        domains[trace.source[0]].append(flop)

    plan = []
    core = sorted(domains[args.core_clock], key=lambda flop: flop.name)
    share, extra = divmod(len(core), args.core_chains)
    start = 0
    for index in range(args.core_chains):
        count = share + (1 if index < extra else 0)
        plan.append((f"scan_{index}", f"scan_in[{index}]", f"scan_out[{index}]", args.core_clock, core[start:start + count]))
        start += count
    ring = sorted(domains[args.ring_clock], key=lambda flop: flop.name)
    plan.append(("scan_ring", "scan_ring_in", "scan_ring_out", args.ring_clock, ring))

    # Free the scan outputs from whatever the RTL tied them to
    outputs = {port_bit(module, chain[2]) for chain in plan}
    find = design.nets.find
    for position, (target, value) in enumerate(module.assigns):
        kept = [(left, right) for left, right in zip(target, value) if left not in outputs]
        module.assigns[position] = ([left for left, _ in kept], [right for _, right in kept])
    module.assigns = [assign for assign in module.assigns if assign[0]]
    output_roots = {find(bit) for bit in outputs}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            cell = cells.get(instance.cell)
            if cell and cell.directions.get(pin) == "output" and any(find(bit) in output_roots for bit in bits):
                instance.pins[pin] = []

    # Stitch
    serial = 0
    for name, scan_in, scan_out, clock, chain in plan:
        enable = f"scan_enable_{name}"
        module.wires[enable] = None
        buffer_pins = {"A": [(args.scan_enable, None)], "X": [(enable, None)]}
        module.instances.append(Instance(BUFFER_CELL, f"scan_enable_buffer_{name}", buffer_pins))
        previous = [port_bit(module, scan_in)]
        for flop in chain:
            flop.pins["SCD"] = previous
            flop.pins["SCE"] = [(enable, None)]
            if not flop.pins.get("Q"):
                link = f"scan_link_{serial}"
                serial += 1
                module.wires[link] = None
                flop.pins["Q"] = [(link, None)]
            previous = flop.pins["Q"]
        module.assigns.append(([port_bit(module, scan_out)], previous))

    write_netlist(module, args.output)
    with open(args.chains, "w") as stream:
        for name, scan_in, scan_out, clock, chain in plan:
            stream.write(f"chain {name} {scan_in} {scan_out} {clock} {len(chain)}\n")
            for flop in chain:
                stream.write(flop.name.lstrip("\\") + "\n")
            stream.write("end\n")
    lengths = ", ".join(f"{chain[0]} {len(chain[4])}" for chain in plan)
    print(f"stitch: {len(flops)} scan flops in {len(plan)} chains ({lengths})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"stitch: FAIL {error}")
        sys.exit(1)
