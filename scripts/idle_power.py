#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# idle_power.py : idle against full-load standard-cell power
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

TOOL = "idle-power"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(message):
    print(f"{TOOL}: {message}")
    sys.exit(2)


def run(command, log, environment=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    return status.returncode, open(log).read()


# ---------------------------------------------------------------- workload run
def read_windows(text, log):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the workload run on the netlist did not pass, see {log}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    windows = {}
    for window, (start, end) in WINDOWS.items():
        if start not in figures or end not in figures:
            fail(f"{log} lacks FIGURE {start} or {end}")
        windows[window] = (figures[start], figures[end])
    for window, (start, end) in windows.items():
        if not 0 < start < end:
            fail(f"the {window} window runs from {start} to {end} ns")
    return windows


# The simulator escapes the '.' and '$' of the flat netlist's names, which read_saif does not
# undo, so those escapes are taken out. Bus brackets keep theirs.
def plain_names(source, target):
    with open(source) as original, open(target, "w") as plain:
        for line in original:
            plain.write(re.sub(r"\\([^\[\]/])", r"\1", line))


# ---------------------------------------------------------------- power
def read_power(text, log):
    annotated = re.search(r"^saif\s+(\d+)$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    if not annotated or not unannotated:
        fail(f"{log} has no activity annotation report")
    part = text.split("POWER WINDOW", 1)
    if len(part) != 2:
        fail(f"{log} has no power report")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", part[1], re.MULTILINE)
        if not match:
            fail(f"{log} has no {name} row in its power report")
        groups[name] = float(match.group(4))
    return groups, int(annotated.group(1)), int(unannotated.group(1))


def main():
    parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
    parser.add_argument("--simulate", required=True, help="workload run of the bench on the netlist")
    parser.add_argument("--figures", help="take the window figures from this log, not from a whole run")
    parser.add_argument("--window", required=True,
                        help="options that record one window: {saif}, {start_ps} and {end_ns} are filled in")
    parser.add_argument("--power", required=True, help="command that runs idle_power.tcl")
    parser.add_argument("--netlist", required=True, help="netlist that the simulator runs")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that power reads")
    parser.add_argument("--spef", default="", help="extracted parasitics; placement estimates without")
    parser.add_argument("--scope", default="islander_eis_tb/dut")
    parser.add_argument("--out", required=True, help="folder for logs and activity")
    parser.add_argument("--limit", type=float, default=15.0, help="most idle power in percent of load")
    parser.add_argument("--least-annotated", type=float, default=95.0, help="least share of pins with activity")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.def_file) + ((arguments.spef,) if arguments.spef else ()):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # whole run for the window figures
    if arguments.figures:
        log = arguments.figures
        if not os.path.isfile(log):
            fail(f"no file {log}")
        text = open(log).read()
    else:
        log = os.path.join(arguments.out, "workload.log")
        _, text = run(arguments.simulate, log)
    windows = read_windows(text, log)

    # one run per window, each ending at the window's close
    results = {}
    for window, (start, end) in windows.items():
        saif = os.path.join(arguments.out, f"{window}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        options = arguments.window.format(saif=saif, start_ps=start * 1000, end_ns=end)
        log = os.path.join(arguments.out, f"{window}_sim.log")
        status, text = run(f"{arguments.simulate} {options}", log)
        if status != 0 or "activity window closed" not in text or not os.path.isfile(saif):
            fail(f"the {window} window run did not close its window, see {log}")
        plain = os.path.join(arguments.out, f"{window}_plain.saif")
        plain_names(saif, plain)

        environment = dict(os.environ, POWER_DEF=arguments.def_file, POWER_SPEF=arguments.spef,
                           POWER_SAIF=plain, POWER_SCOPE=arguments.scope, POWER_WINDOW=window)
        log = os.path.join(arguments.out, f"{window}_power.log")
        status, text = run(arguments.power, log, environment)
        if status != 0:
            fail(f"power of the {window} window failed, see {log}")
        groups, annotated, unannotated = read_power(text, log)
        share = 100.0 * annotated / (annotated + unannotated)
        if share < arguments.least_annotated:
            fail(f"only {share:.1f} % of pins have activity in the {window} window, see {log}")
        results[window] = (groups, share)

    # standard cells are every group but macros and pads
    print(f"{TOOL}: netlist    {arguments.netlist}")
    print(f"{TOOL}: layout     {arguments.def_file}")
    if arguments.spef:
        print(f"{TOOL}: parasitics {arguments.spef}")
    else:
        print(f"{TOOL}: parasitics estimated from placement, so the figures are estimates")
    print(f"{TOOL}: typical corner, func constraints, fakeram views typical only")
    print("window  from_ns   to_ns  annotated  total_mW  macro_mW  cells_mW")
    cells = {}
    for window, (groups, share) in results.items():
        start, end = windows[window]
        cells[window] = groups["Total"] - groups["Macro"] - groups["Pad"]
        print(f"{window:6s}  {start:7d}  {end:6d}  {share:8.1f}%  {1e3 * groups['Total']:8.3f}  "
              f"{1e3 * groups['Macro']:8.3f}  {1e3 * cells[window]:8.3f}")
    if cells["load"] <= 0.0:
        fail("standard-cell power at full load is not positive")
    ratio = 100.0 * cells["idle"] / cells["load"]
    if ratio > arguments.limit:
        print(f"{TOOL}: FAIL, idle standard-cell power {ratio:.1f} % of full load, at most {arguments.limit:.0f} %")
        sys.exit(1)
    print(f"{TOOL}: PASS, idle standard-cell power {ratio:.1f} % of full load, at most {arguments.limit:.0f} %")


if __name__ == "__main__":
    main()
