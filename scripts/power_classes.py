#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_classes.py : standard-cell power by cell class
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys

from layout_cells import is_logic, read_components, read_masters

TOOL = "power-classes"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = COLUMNS[2:]
CLASSES = ("clock buffers", "clock gates", "flops", "hold buffers", "other logic")

# Hold repair alone names its buffers hold<N>, so the name decides before the clock nets do.
# Flops take in the lockup latches (DLL, DHL).
HOLD_BUFFER = re.compile(r"^hold\d+$")
FLOPS       = ("SDF", "DFF", "DHL", "DLL")
CLOCK_GATES = ("ICG",)
BUFFERS     = ("BUF", "HB", "INV", "CKINV")
SRAMS       = ("fakeram",)

# Power tools sum the parts in single precision. Internal power alone can be slightly negative,
# as the cell tables allow it.
TOTAL_TOLERANCE = 1e-6


# DEF escapes the bus brackets of names, which the power file does not.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def fail(message):
    print(f"{TOOL}: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------- LEF pins
def read_outputs(paths):
    """Output pins of every LEF macro."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs


# ---------------------------------------------------------------- DEF clock nets
def read_clock_nets(path):
    """Connections of every net of USE CLOCK, and the number of nets read."""
    clock_nets = {}
    count = 0
    section = False
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not section:
                section = len(words) >= 2 and words[0] == "NETS"
                continue
            if not words:
                continue
            if net is None:
                if words[0] == "END" and words[1:] == ["NETS"]:
                    return clock_nets, count
                if words[0] != "-" or len(words) < 2:
                    fail(f"{path} line {number}: cannot read '{line.strip()[:80]}'")
                net = words[1]
                connections = []
                clock = False
                attributes = False
                words = words[2:]
                count += 1

            # connections come before the first attribute, routing after
            index = 0
            while index < len(words):
                word = words[index]
                if word == ";":
                    break
                if not attributes and word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        fail(f"{path} line {number}: cannot read a connection of net {net}")
                    connections.append((plain(words[index + 1]), words[index + 2]))
                    index += 4
                    continue
                if word == "+":
                    attributes = True
                    if words[index + 1:index + 3] == ["USE", "CLOCK"]:
                        clock = True
                index += 1
            if words and words[-1].endswith(";"):
                if clock:
                    clock_nets[net] = connections
                net = None
    fail(f"{path} has no complete NETS section")


# ---------------------------------------------------------------- power file
def read_power(path):
    """Figures in W of each instance, and its cell."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    power = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header == [""]:
            fail(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the column {', '.join(missing)}")
        places = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            instance = fields[places["instance"]]
            cell = fields[places["cell"]]
            if not instance or not cell:
                fail(f"{path} line {number}: no instance or cell name")
            figures = {}
            for column in FIGURES:
                text = fields[places[column]]
                try:
                    value = float(text)
                except ValueError:
                    fail(f"{path} line {number}: cannot read {column} '{text}'")
                if not math.isfinite(value) or (value < 0.0 and column != "internal_w"):
                    fail(f"{path} line {number}: {column} is {text}")
                figures[column] = value
            parts = figures["internal_w"] + figures["switching_w"] + figures["leakage_w"]
            if abs(parts - figures["total_w"]) > TOTAL_TOLERANCE * max(parts, figures["total_w"]):
                fail(f"{path} line {number}: total_w {figures['total_w']:.6g} is not the sum of its parts")
            if instance in power:
                fail(f"{path} line {number}: {instance} is listed twice")
            power[instance] = (cell, figures)
    if not power:
        fail(f"{path} holds no instances")
    return power


# ---------------------------------------------------------------- classes
def main():
    parser = argparse.ArgumentParser(description="standard-cell power by cell class")
    parser.add_argument("--power", required=True, help="per-instance power (instances.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEFs")
    arguments = parser.parse_args()

    power = read_power(arguments.power)
    masters = read_masters(TOOL, arguments.lefs)
    outputs = read_outputs(arguments.lefs)
    components, _ = read_components(TOOL, arguments.def_file)
    clock_nets, net_count = read_clock_nets(arguments.def_file)

    placed = {}
    for name, master in components:
        if master not in masters:
            fail(f"{name} is a {master}, which no LEF holds")
        placed[plain(name)] = master

    # both sides must list the same cells
    for instance, (cell, figures) in power.items():
        if instance not in placed:
            fail(f"{instance} ({cell}) of {arguments.power} is not in {arguments.def_file}")
        if cell != placed[instance]:
            fail(f"{instance} is a {cell} in {arguments.power} but a {placed[instance]} in the DEF")
    for name, master in placed.items():
        draws = is_logic(masters[master]) or masters[master]["class"].startswith("BLOCK")
        if draws and name not in power:
            fail(f"{name} ({master}) of {arguments.def_file} is not in {arguments.power}")

    # drivers of clock nets
    for master in set(placed.values()):
        if is_logic(masters[master]) and not outputs.get(master):
            fail(f"no LEF gives {master} an output pin")
    clock_drivers = set()
    odd_drivers = set()
    for net, connections in clock_nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in placed:
                fail(f"clock net {net} connects {instance}, which the DEF does not place")
            master = placed[instance]
            if pin not in outputs.get(master, ()):
                continue
            if master.startswith(BUFFERS) and not HOLD_BUFFER.match(instance):
                clock_drivers.add(instance)
            elif not master.startswith(CLOCK_GATES):
                odd_drivers.add(instance)

    # A hold buffer or any cell but a buffer, an inverter or a clock gate that drives a clock net
    # keeps its own class and is listed under the table.
    totals = {name: [0, 0.0, 0.0] for name in CLASSES + ("SRAMs",)}
    notes = []
    for instance, (cell, figures) in power.items():
        master = masters[cell]
        dynamic = figures["internal_w"] + figures["switching_w"]
        leakage = figures["leakage_w"]
        if master["class"].startswith("BLOCK"):
            if not cell.startswith(SRAMS):
                fail(f"{instance} is a macro {cell}, not an SRAM")
            group = "SRAMs"
        elif not is_logic(master):
            if figures["total_w"] != 0.0:
                fail(f"{instance} is a {cell} ({master['class']}) but draws {figures['total_w']:.3g} W")
            continue
        elif HOLD_BUFFER.match(instance):
            if not cell.startswith(("BUF", "HB")):
                fail(f"{instance} is named as a hold buffer but is a {cell}")
            group = "hold buffers"
        elif cell.startswith(CLOCK_GATES):
            group = "clock gates"
        elif cell.startswith(FLOPS):
            group = "flops"
        elif instance in clock_drivers:
            group = "clock buffers"
        else:
            group = "other logic"
        if instance in odd_drivers:
            notes.append(f"{TOOL}: {instance} ({cell}) drives a clock net, counted as {group}")
        totals[group][0] += 1
        totals[group][1] += dynamic
        totals[group][2] += leakage

    cells = [sum(totals[name][index] for name in CLASSES) for index in range(3)]
    if cells[0] == 0 or cells[1] + cells[2] <= 0.0:
        fail(f"{arguments.power} holds no standard cells that draw power")

    # ---------------------------------------------------------------- table
    rows = [f"{TOOL}: power  {arguments.power}",
            f"{TOOL}: layout {arguments.def_file}",
            f"{TOOL}: {len(clock_nets)} of {net_count} nets are clock nets, "
            f"driven by {len(clock_drivers)} buffers and inverters",
            "",
            f"{'class':<16} {'cells':>7} {'dynamic_mW':>11} {'leakage_mW':>11} {'total_mW':>9} {'share':>7}"]

    def row(name, count, dynamic, leakage, share=True):
        total = dynamic + leakage
        percent = f"{100.0 * total / (cells[1] + cells[2]):6.1f}%" if share else ""
        return f"{name:<16} {count:7d} {1e3 * dynamic:11.3f} {1e3 * leakage:11.3f} {1e3 * total:9.3f} {percent:>7}"

    for name in CLASSES:
        rows.append(row(name, *totals[name]))
    rows.append("-" * 66)
    rows.append(row("standard cells", *cells))
    rows.append(f"{'leakage':<16} {cells[0]:7d} {'':>11} {1e3 * cells[2]:11.3f} {1e3 * cells[2]:9.3f} "
                f"{100.0 * cells[2] / (cells[1] + cells[2]):6.1f}%")
    rows.append(row("SRAMs", *totals["SRAMs"], share=False))
    if notes:
        rows.append("")
        rows.extend(sorted(notes))

    text = "\n".join(rows) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
