#!/usr/bin/env python3
"""Compare the block's Liberty views with its own flat timing on port paths, one corner at a time."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Port groups, each compared at its worst port of the flat timing
GROUPS = [
    ("station input to first register", "-from", "station_sample[*] station_valid station_strobe"),
    ("clock to result output", "-to", "result_data[*] result_valid"),
    ("ring input to first register", "-from", "ring_in[*]"),
    ("clock to ring output", "-to", "ring_out[*]"),
]

# Port budgets of the functional mode, counted from the clock edge at the block's pins as a top level
# sees them. Neither side has derates, because write_timing_model sets them aside. Clocks are
# propagated on both sides: with an ideal clock, OpenSTA takes the view's registers as clocked at the
# ideal edge and takes its clock tree path back out of every arc.
CONSTRAINTS = """
create_clock -name core_clk -period 8.533 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]
# Only port paths are compared, so the crossings between the clocks are left out
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_input_delay -clock core_clk -max 5.55 [get_ports {station_sample[*] station_valid station_strobe}]
set_input_delay -clock core_clk -min 0.0 [get_ports {station_sample[*] station_valid station_strobe}]
set_output_delay -clock core_clk -max 3.84 [get_ports {result_data[*] result_valid}]
set_output_delay -clock core_clk -min 0.0 [get_ports {result_data[*] result_valid}]
set_input_delay -clock ring_clk -max 16.0 [get_ports {ring_in[*]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in[*]}]
set_output_delay -clock ring_clk -max 16.0 [get_ports {ring_out[*]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out[*]}]
"""

REPORT = """
foreach {direction patterns} {%s} {
  foreach port [get_ports $patterns] {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths $direction $port -path_delay $side]
      lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    puts "slack [get_full_name $port] [join $slacks]"
  }
}
puts "compare: done"
"""


def wrapper(netlist):
    """Verilog top that holds the block as one cell, with its ports."""
    text = pathlib.Path(netlist).read_text()
    module = re.search(r"module fringe_engine\s*\((.*?)\);(.*?)endmodule", text, re.S)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", module[2], re.M)
    lines = ["module fringe_engine_top ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in declarations))
    lines.append(");")
    lines.extend("  " + " ".join(word for word in (kind, width, name) if word) + ";" for kind, width, name in declarations)
    lines.append("  fringe_engine u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in declarations))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(script, log):
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    log.write_text(output)
    problems = [line for line in output.splitlines() if re.match(r"\s*(warning|error)", line, re.I)]
    if result.returncode or problems or "compare: done" not in output:
        sys.exit(f"compare_views: {script.name} failed (exit {result.returncode}), see {log}\n" + "\n".join(problems[:5]))
    slacks = {}
    for name, setup, hold in re.findall(r"^slack (\S+) (\S+) (\S+)$", output, re.M):
        slacks[name] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder that make views wrote")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_2P_512x32_c2_bm_bist"])
    args = parser.parse_args()

    views = pathlib.Path(args.views).resolve()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cells = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    srams = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    (work / "fringe_engine_top.v").write_text(wrapper(views / "fringe_engine.v"))
    (work / "compare.sdc").write_text(CONSTRAINTS)
    report = REPORT % " ".join(f"{direction} {{{patterns}}}" for _, direction, patterns in GROUPS)

    rows = []
    for corner in args.corners:
        cell_corner, sram_corner = CORNERS[corner]
        libraries = [cells / f"sg13g2_stdcell_{cell_corner}.lib"] + [srams / f"{macro}_{sram_corner}.lib" for macro in args.macros]
        flat = work / f"flat_{corner}.tcl"
        flat.write_text("".join(f"read_liberty {library}\n" for library in libraries)
                        + f"read_verilog {views}/fringe_engine.v\nlink_design fringe_engine\n"
                        + f"read_sdc {work}/compare.sdc\nset_propagated_clock [all_clocks]\n"
                        + f"read_spef {views}/fringe_engine_{cell_corner}.spef\n" + report)
        view = work / f"view_{corner}.tcl"
        view.write_text(f"read_liberty {libraries[0]}\nread_liberty {views}/fringe_engine_{cell_corner}.lib\n"
                        + f"read_verilog {work}/fringe_engine_top.v\nlink_design fringe_engine_top\n"
                        + f"read_sdc {work}/compare.sdc\nset_propagated_clock [all_clocks]\n" + report)
        own = run(flat, work / f"flat_{corner}.log")
        modelled = run(view, work / f"view_{corner}.log")

        for title, _, patterns in GROUPS:
            expression = "|".join(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]") for pattern in patterns.split())
            ports = [name for name in own if re.fullmatch(expression, name) and own[name][0] is not None]
            if not ports:
                sys.exit(f"compare_views: no timed port for {title} at {corner}")
            worst = min(ports, key=lambda name: own[name][0])
            if worst not in modelled:
                sys.exit(f"compare_views: {worst} has no path in the view at {corner}")
            rows.append((corner, title, worst, own[worst], modelled[worst]))

    def number(value):
        return "none" if value is None else f"{value:.3f}"

    def difference(view, flat):
        if view is None or flat is None:
            return "-"
        text = f"{view - flat:+.3f}"
        return "0.000" if text in ("+0.000", "-0.000") else text

    header = ["Corner", "Path", "Port", "Setup, flat", "Setup, view", "Difference", "Hold, flat", "Hold, view", "Difference"]
    table = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + [[corner, title, f"``{port}``", number(flat[0]), number(view[0]), difference(view[0], flat[0]),
                            number(flat[1]), number(view[1]), difference(view[1], flat[1])]
                           for corner, title, port, flat, view in rows]:
        table.append(f"   * - {row[0]}")
        table.extend(f"     - {cell}" for cell in row[1:])
    text = "\n".join(table) + "\n"
    (work / "compare.rst").write_text(text)
    print(text)
    for corner, title, port, flat, view in rows:
        print(f"compare_views: {corner} {port} setup flat {number(flat[0])} view {number(view[0])}, "
              f"hold flat {number(flat[1])} view {number(view[1])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
