#!/usr/bin/env python3
"""Fail when a register of one bank drives a register or macro of another bank in a flat netlist."""

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))

from liberty import LibertyError, read_liberty  # noqa: E402
from netlist import CONSTANTS, NetlistError, Nets, read_netlist  # noqa: E402

STANDARD_CELLS = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
BANK = r"u_bank\[(\d+)\]\.u_bank\."
SHOWN = 3


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def default_liberty():
    paths = []
    for variable, path in (("FLOW_HOME", STANDARD_CELLS), ("PDK_ROOT", MACRO)):
        if not os.environ.get(variable):
            raise CheckError(f"{variable} is not set, so the Liberty files can't be found (or give --liberty)")
        paths.append(os.path.join(os.environ[variable], path))
    return paths


def is_endpoint(cell):
    # A cell counts as combinational only when every output has a function of its
    # inputs, so that flops, latches, clock gates and the SRAM all stop the cone.
    return cell.sequential or cell.clock_gate is not None or any(pin not in cell.functions for pin in cell.outputs())


class Graph:
    def __init__(self, module, cells, pattern):
        self.names = []
        self.endpoint = []
        self.bank = []
        self.fanout = []
        nets = Nets(module)
        readers = {}
        outputs = []
        unknown_cells = {}
        unknown_pins = set()

        for index, instance in enumerate(module.instances):
            cell = cells.get(instance.cell)
            self.names.append(plain(instance.name))
            match = pattern.match(plain(instance.name))
            self.bank.append(int(match.group(1)) if match else None)
            driven = []
            outputs.append(driven)
            if cell is None:
                unknown_cells.setdefault(instance.cell, instance.name)
                self.endpoint.append(True)
                continue
            self.endpoint.append(is_endpoint(cell))
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction not in ("input", "output"):
                    unknown_pins.add((instance.cell, pin, direction))
                    continue
                for bit in bits:
                    net = nets.find(bit)
                    if net in CONSTANTS:
                        continue
                    if direction == "input":
                        readers.setdefault(net, []).append(index)
                    else:
                        driven.append(net)

        problems = [f"cell {cell} ({plain(name)} and others) is in no Liberty file"
                    for cell, name in sorted(unknown_cells.items())]
        problems += [f"pin {pin} of {cell} is {'missing' if direction is None else direction} in its Liberty cell"
                     for cell, pin, direction in sorted(unknown_pins, key=str)]
        if problems:
            raise CheckError("; ".join(problems))

        for driven in outputs:
            self.fanout.append([reader for net in driven for reader in readers.get(net, [])])

    def bank_masks(self):
        """Banks whose registers or macros each combinational cell reaches, as bit masks."""
        count = len(self.names)
        mask = [0] * count
        state = [0] * count
        position = [0] * count
        for index in range(count):
            if self.bank[index] is not None and self.endpoint[index]:
                mask[index] = 1 << self.bank[index]

        for start in range(count):
            if self.endpoint[start] or state[start]:
                continue
            state[start] = 1
            stack = [start]
            while stack:
                current = stack[-1]
                fanout = self.fanout[current]
                descended = False
                while position[current] < len(fanout):
                    reader = fanout[position[current]]
                    position[current] += 1
                    if self.endpoint[reader] or state[reader] == 2:
                        continue
                    if state[reader] == 1:
                        raise CheckError(f"combinational loop through {self.names[reader]}")
                    state[reader] = 1
                    stack.append(reader)
                    descended = True
                    break
                if descended:
                    continue
                reached = 0
                for reader in fanout:
                    reached |= mask[reader]
                mask[current] = reached
                state[current] = 2
                stack.pop()
        return mask

    def sinks(self, source):
        """Registers and macros in the fan-out cone of one register, grouped by bank."""
        found = {}
        seen = {source}
        frontier = [source]
        while frontier:
            following = []
            for current in frontier:
                for reader in self.fanout[current]:
                    if reader in seen:
                        continue
                    seen.add(reader)
                    if self.endpoint[reader]:
                        if self.bank[reader] is not None:
                            found.setdefault(self.bank[reader], []).append(self.names[reader])
                    else:
                        following.append(reader)
            frontier = following
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist (1_2_yosys.v or later)")
    parser.add_argument("--liberty", action="append", default=None,
                        help="Liberty file of the cells, repeated (default: the typical standard cells and SRAM)")
    parser.add_argument("--top", default=None, help="top module, if the file holds more than one")
    parser.add_argument("--banks", type=int, default=4, help="number of banks that must be found")
    parser.add_argument("--bank-pattern", default=BANK, help="regular expression whose group 1 is the bank number")
    args = parser.parse_args()

    start = time.time()
    try:
        cells = {}
        for path in args.liberty or default_liberty():
            cells.update(read_liberty(path))
        module = read_netlist(args.netlist, args.top)
        graph = Graph(module, cells, re.compile(args.bank_pattern))
        mask = graph.bank_masks()
    except (OSError, LibertyError, NetlistError, CheckError) as error:
        print(f"check_bank_registers: FAIL {error}")
        return 1

    # Registers of each bank
    registers = [index for index, bank in enumerate(graph.bank) if bank is not None and graph.endpoint[index]]
    found = sorted({graph.bank[index] for index in registers})
    if found != list(range(args.banks)):
        print(f"check_bank_registers: FAIL expected registers in banks 0 to {args.banks - 1}, "
              f"found them in banks {', '.join(map(str, found)) or 'none'}")
        return 1
    outside = sum(1 for index, bank in enumerate(graph.bank) if bank is None and graph.endpoint[index])

    # Cones that leave their bank
    violations = 0
    for index in registers:
        own = graph.bank[index]
        reached = 0
        for reader in graph.fanout[index]:
            reached |= mask[reader]
        if not reached & ~(1 << own):
            continue
        violations += 1
        sinks = graph.sinks(index)
        parts = []
        for bank in sorted(sinks):
            if bank == own:
                continue
            names = sinks[bank]
            shown = ", ".join(names[:SHOWN]) + (", ..." if len(names) > SHOWN else "")
            parts.append(f"bank {bank} ({len(names)}: {shown})")
        print(f"check_bank_registers: {graph.names[index]} in bank {own} reaches " + "; ".join(parts))

    verdict = "FAIL" if violations else "PASS"
    print(f"check_bank_registers: {verdict} {count(len(registers), 'register')} in {args.banks} banks checked, "
          f"{count(violations, 'violation')} ({count(outside, 'register')} outside the banks not judged, "
          f"{time.time() - start:.0f} s)")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
