#!/usr/bin/env python3
"""Reset-domain crossings of the RTL: flops that take data from a flop cleared by another reset."""

import argparse
import collections
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Clock ports and the reset of their domain
DOMAINS = {"core_clk": "core_rst_n", "ring_clk": "ring_rst_n"}
RESETS = set(DOMAINS.values())

# Ports that are constant in functional operation (test_mode selects the reset pins)
STATIC = {"test_mode", "scan_enable"}

CLOCK_GATE = "sg13g2_slgcp_1"
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LIBERTY = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{MACRO}_typ_1p20V_25C.lib",
]

# Word-level flops: asynchronous pins, and pins that feed the next state
FLOPS = {
    "$dff": ((), ("D",)),
    "$dffe": ((), ("D", "EN")),
    "$adff": (("ARST",), ("D",)),
    "$adffe": (("ARST",), ("D", "EN")),
    "$aldff": (("ALOAD",), ("D",)),
    "$aldffe": (("ALOAD",), ("D", "EN")),
    "$sdff": ((), ("D", "SRST")),
    "$sdffe": ((), ("D", "SRST", "EN")),
    "$sdffce": ((), ("D", "SRST", "EN")),
    "$dffsr": (("SET", "CLR"), ("D",)),
    "$dffsre": (("SET", "CLR"), ("D", "EN")),
}


class CheckError(Exception):
    pass


def read_list(path):
    files = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        candidate = pathlib.Path(line) if pathlib.Path(line).is_absolute() else ROOT / line
        if not candidate.is_file():
            raise CheckError(f"{path} names {line}, which does not exist")
        files.append(candidate)
    if not files:
        raise CheckError(f"{path} names no files")
    return files


def read_allowed(path):
    entries = tomllib.loads(path.read_text()).get("crossing", [])
    for entry in entries:
        if set(entry) != {"destination", "source", "reason"} or not all(isinstance(value, str) and value.strip() for value in entry.values()):
            raise CheckError(f"{path}: every [[crossing]] needs exactly destination, source and reason, got {entry}")
    return entries


def run_yosys(files, top, build, timeout):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys is not on PATH")
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/PDK_ROOT-is-unset"))
    liberty = [pdk / name for name in LIBERTY]
    for path in liberty:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")

    # Flops stay word-level under their register names, the rest becomes gates
    netlist = build / "netlist.json"
    script = build / "netlist.ys"
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [
        "read_slang --top " + top + " " + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
        "techmap t:$*dff* %n",
        "techmap t:$*dff* %n",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script.write_text("\n".join(commands) + "\n")
    if netlist.exists():
        netlist.unlink()
    log = build / "yosys.log"
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {timeout} s")
    if result.returncode != 0 or not netlist.is_file():
        for line in (result.stdout + result.stderr).splitlines()[-15:]:
            print(f"    {line}")
        raise CheckError(f"yosys stopped with status {result.returncode}, see {log}")
    warnings = [line for line in log.read_text().splitlines() if line.startswith("Warning:")]
    return json.loads(netlist.read_text()), warnings


def register_name(cell_name):
    match = re.fullmatch(r"\$driver\$(.+?)(\$\d+)?", cell_name)
    return match.group(1) if match else cell_name


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.gates = {}
        self.flops = []
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLOPS:
                if kind.startswith("$aldff") and any(not isinstance(bit, str) for bit in connections["AD"]):
                    raise CheckError(f"{register_name(name)} loads data asynchronously")
                self.flops.append(name)
                for index, bit in enumerate(connections["Q"]):
                    self.driver[bit] = ("flop", name, index)
            elif kind in (CLOCK_GATE, MACRO) or kind.startswith("$_") and not re.search(r"DFF|LATCH|SR_", kind):
                directions = cell.get("port_directions")
                if not directions:
                    raise CheckError(f"cell {name} ({kind}) has no port directions")
                inputs = [bit for pin, way in directions.items() if way == "input" for bit in connections[pin]]
                for pin, way in directions.items():
                    if way == "output":
                        for bit in connections[pin]:
                            self.driver[bit] = (kind, name)
                            if kind.startswith("$_"):
                                self.gates[bit] = [bit for bit in inputs if not isinstance(bit, str)]
            else:
                raise CheckError(f"cell {name} of type {kind} is not a flop, gate, {CLOCK_GATE} or {MACRO}")
        self.reset_memo = {}
        self.flop_memo = {}
        self.cone_memo = {}
        self.clock_memo = {}

    def pin(self, name, pin, index):
        bits = self.cells[name]["connections"][pin]
        return bits[index] if len(bits) > 1 else bits[0]

    def clock(self, bit):
        """Clock port of a clock net, through clock gates, and the gates' enable bits."""
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        start, enables = bit, []
        while True:
            source = self.driver.get(bit)
            if source is None:
                raise CheckError("clock is undriven or constant")
            if source[0] == "port":
                if source[1] not in DOMAINS:
                    raise CheckError(f"clock comes from port {source[1]}, which is not a clock")
                break
            connections = self.cells[source[1]]["connections"]
            if source[0] == CLOCK_GATE:
                enables += [bit for pin in ("GATE", "SCE") for bit in connections[pin] if not isinstance(bit, str)]
                bit = connections["CLK"][0]
            elif source[0] in ("$_BUF_", "$_NOT_"):
                bit = connections["A"][0]
            else:
                raise CheckError(f"clock passes through {source[0]} {source[1]}")
        self.clock_memo[start] = (source[1], enables)
        return self.clock_memo[start]

    def reset_roots(self, bit):
        """Reset ports that reach a net through logic and through reset synchronisers."""
        if bit in self.reset_memo:
            return self.reset_memo[bit]
        roots, seen, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                raise CheckError("reset net is undriven")
            if source[0] == "port":
                if source[1] in RESETS:
                    roots.add(source[1])
                elif source[1] not in STATIC:
                    raise CheckError(f"reset logic takes port {source[1]}")
            elif source[0] == "flop":
                reset = self.flop_reset(source[1], source[2])
                if reset is None:
                    raise CheckError(f"reset logic takes {register_name(source[1])}, which has no asynchronous reset")
                roots.add(reset)
            elif current in self.gates:
                stack += self.gates[current]
            else:
                raise CheckError(f"reset logic takes {source[0]} {source[1]}")
        self.reset_memo[bit] = roots
        return roots

    def flop_reset(self, name, index):
        """The reset port that clears a flop bit asynchronously, or None."""
        key = (name, index)
        if key in self.flop_memo:
            if self.flop_memo[key] == "tracing":
                raise CheckError(f"the reset of {register_name(name)} depends on itself")
            return self.flop_memo[key]
        self.flop_memo[key] = "tracing"
        roots = set()
        try:
            for pin in FLOPS[self.cells[name]["type"]][0]:
                bit = self.pin(name, pin, index)
                if not isinstance(bit, str):
                    roots |= self.reset_roots(bit)
            if len(roots) > 1:
                raise CheckError(f"{register_name(name)} is cleared by {' and '.join(sorted(roots))}")
        except CheckError:
            del self.flop_memo[key]
            raise
        self.flop_memo[key] = roots.pop() if roots else None
        return self.flop_memo[key]

    def leaf_resets(self, bit):
        source = self.driver.get(bit)
        if source is not None and source[0] == "flop":
            reset = self.flop_reset(source[1], source[2])
            return frozenset([reset]) if reset else frozenset()
        if source is not None and source[0] == CLOCK_GATE:
            raise CheckError(f"a gated clock from {source[1]} is used as data")
        return frozenset()

    def cone_resets(self, bit):
        """Resets of the source flops in the combinational fan-in of a net."""
        memo = self.cone_memo
        stack, open_bits = [(bit, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if current not in self.gates:
                memo[current] = self.leaf_resets(current)
            elif expanded:
                open_bits.discard(current)
                memo[current] = frozenset().union(*(memo[input_bit] for input_bit in self.gates[current]))
            elif current in open_bits:
                raise CheckError(f"combinational loop through {self.driver[current][1]}")
            else:
                open_bits.add(current)
                stack.append((current, True))
                stack += [(input_bit, False) for input_bit in self.gates[current]]
        return memo[bit]

    def sources(self, bit, foreign):
        """Source flop bits cleared by a reset in foreign, in the fan-in of a net."""
        found, seen, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if current in seen or not self.cone_memo[current] & foreign:
                continue
            seen.add(current)
            if current in self.gates:
                stack += self.gates[current]
            elif self.driver[current][0] == "flop":
                found.add(self.driver[current][1:])
        return found


def is_synchroniser(cell, register):
    """First stage of a sync_cell, or either stage of a reset_sync."""
    source = pathlib.Path(cell["attributes"].get("src", "").split(":")[0]).name
    return source == "reset_sync.sv" or source == "sync_cell.sv" and register.endswith(".stage1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", default=str(ROOT / "rtl" / "files.f"), help="RTL file list, paths relative to the checkout or absolute")
    parser.add_argument("--top", default="fringe_engine")
    parser.add_argument("--allowed", default=str(ROOT / "scripts" / "reset_crossings_allowed.toml"))
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_crossings"))
    parser.add_argument("--listing", help="listing file, by default crossings.txt in the build folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for yosys")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    listing = pathlib.Path(args.listing).resolve() if args.listing else build / "crossings.txt"
    if listing.exists():
        listing.unlink()

    try:
        file_list = pathlib.Path(args.files).resolve()
        if not file_list.is_file():
            raise CheckError(f"file list {file_list} does not exist")
        files = read_list(file_list)
        allowed = read_allowed(pathlib.Path(args.allowed))
        design, warnings = run_yosys(files, args.top, build, args.timeout)
        netlist = Netlist(design["modules"][args.top])
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"reset_crossings: {error}")
        print("RESET CROSSINGS FAIL: nothing was checked")
        return 1

    # Clock, reset and fan-in of every flop bit
    failures = collections.Counter()
    domains = collections.Counter()
    crossings = {}
    bits = 0
    for name in sorted(netlist.flops):
        cell = netlist.cells[name]
        register = register_name(name)
        for index in range(len(cell["connections"]["Q"])):
            bits += 1
            try:
                clock, enables = netlist.clock(netlist.pin(name, "CLK", index))
                reset = netlist.flop_reset(name, index)
                own = reset or DOMAINS[clock]
                domains[(clock, reset or "none")] += 1
                inputs = [netlist.pin(name, pin, index) for pin in FLOPS[cell["type"]][1]] + enables
                inputs = [bit for bit in inputs if not isinstance(bit, str)]
                foreign = frozenset().union(*(netlist.cone_resets(bit) for bit in inputs)) - {own}
                if not foreign:
                    continue
                found = set().union(*(netlist.sources(bit, foreign) for bit in inputs))
            except CheckError as error:
                failures[(register, str(error))] += 1
                continue
            for source, source_index in found:
                key = (register, netlist.flop_reset(source, source_index))
                entry = crossings.setdefault(key, {
                    "class": "synchroniser" if is_synchroniser(cell, register) else "data",
                    "own": own if reset else f"{own} (domain)",
                    "bits": set(),
                    "sources": collections.defaultdict(set),
                })
                entry["bits"].add((name, index))
                entry["sources"][register_name(source)].add((source, source_index))

    # Allow list
    reasons = {(entry["destination"], entry["source"]): entry["reason"] for entry in allowed}
    data = [(destination, source) for (destination, _), entry in crossings.items() if entry["class"] == "data"
            for source in entry["sources"]]
    refused = [pair for pair in data if pair not in reasons]
    unmatched = [pair for pair in reasons if pair not in data]

    # Listing
    lines = [f"Reset-domain crossings of {args.top}", f"RTL: {file_list} ({len(files)} files)", ""]
    lines.append(f"Flop bits: {bits}")
    for (clock, reset), count in sorted(domains.items()):
        lines.append(f"    {clock:<10} reset {reset:<12} {count:>6}")
    lines.append("")
    header = ("Class", "Destination", "Bits", "Own reset", "Source reset", "Sources (bits)", "Allowed")
    rows = []
    for (destination, source_reset), entry in sorted(crossings.items(), key=lambda item: (item[1]["class"], item[0])):
        sources = ", ".join(f"{source} ({len(found)})" for source, found in sorted(entry["sources"].items()))
        verdict = "-"
        if entry["class"] == "data":
            verdict = "yes" if all((destination, source) in reasons for source in entry["sources"]) else "NO"
        rows.append((entry["class"], destination, str(len(entry["bits"])), entry["own"], source_reset, sources, verdict))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    lines.append("")
    lines += [f"Allowed: {pair[0]} from {pair[1]}: {reasons[pair]}" for pair in data if pair in reasons]
    problems = [f"Not allowed: {pair[0]} from {pair[1]}" for pair in refused]
    problems += [f"Allow entry matches no data crossing: {pair[0]} from {pair[1]}" for pair in unmatched]
    problems += [f"Not traced: {register} ({count} bit{'s' if count > 1 else ''}): {error}" for (register, error), count in sorted(failures.items())]
    lines += problems + [f"yosys {warning}" for warning in warnings]

    if problems:
        verdict = (f"RESET CROSSINGS FAIL: {len(refused)} data crossings not allowed, {len(unmatched)} allow entries unmatched, "
                   f"{sum(failures.values())} flop bits not traced")
    else:
        synchronisers = sum(entry["class"] == "synchroniser" for entry in crossings.values())
        verdict = (f"RESET CROSSINGS PASS: {bits} flop bits traced, {synchronisers} crossings into synchronisers, "
                   f"{len(crossings) - synchronisers} data crossings from {len(data)} sources, all allowed")
    lines.append(verdict)
    listing.write_text("\n".join(lines) + "\n")

    for line in problems[:40]:
        print(line)
    print(f"reset_crossings: {len(warnings)} yosys warnings, listing in {listing}")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
