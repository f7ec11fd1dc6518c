#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py : clock tree report and its insertion and skew limits
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

BRANCHES = ("ungated root", "front gate", "cache gate", "packer gate", "ring_clk")
ROOT_GATES = {"front gate": "u_front_gate.u_icg", "cache gate": "u_cache_gate.u_icg",
              "packer gate": "u_packer_gate.u_icg"}
CLOCKS = ("clk", "ring_clk")
FACTS = ("stage", "corner", "mode", "parasitics")

# Each table of an arrival file starts at its own header row.
TABLES = {
    "pin": ("sinks", ("pin", "kind", "branch", "x_um", "y_um", "early_ps", "late_ps")),
    "gate": ("gates", ("gate", "kind", "branch", "master", "fanout", "x_um", "y_um")),
    "branch": ("slews", ("branch", "slew_ps", "pin")),
}
KINDS = {"sinks": ("register", "macro"), "gates": ("root", "fine")}

# ---------------------------------------------------------------- inputs


class TableError(Exception):
    pass


def read_config(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


# A derivative places the block's units under a prefix, which its configuration gives.
def hierarchy_prefix(settings):
    return settings.get("hierarchy_prefix", "").strip('"{}')


def parse_row(columns, fields):
    row = {}
    for column, field in zip(columns, fields):
        if column.endswith(("_um", "_ps")):
            row[column[:-3]] = float(field)
        elif column == "fanout":
            row[column] = int(field)
        elif not field:
            raise ValueError(column)
        else:
            row[column] = field
    return row


def read_arrivals(path, prefix=""):
    """Header facts and the sink, gate and slew tables of one corner and mode."""
    facts = {"clock": {}}
    tables = {name: [] for name, _ in TABLES.values()}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                if len(words) < 2:
                    raise TableError(f"{path}:{number}: bad header '{line}'")
                if words[0] == "clock":
                    try:
                        facts["clock"][words[1]] = float(words[2])
                    except (IndexError, ValueError):
                        raise TableError(f"{path}:{number}: bad header '{line}'")
                else:
                    facts[words[0]] = " ".join(words[1:])
                continue
            fields = line.split("\t")
            if fields[0] in TABLES and tuple(fields) == TABLES[fields[0]][1]:
                current = TABLES[fields[0]]
                continue
            if current is None:
                raise TableError(f"{path}:{number}: bad row '{line}', before any table header")
            name, columns = current
            try:
                if len(fields) != len(columns):
                    raise ValueError("fields")
                row = parse_row(columns, fields)
                if name in KINDS and row["kind"] not in KINDS[name]:
                    raise ValueError("kind")
                if row["branch"] not in BRANCHES:
                    raise ValueError("branch")
            except ValueError:
                raise TableError(f"{path}:{number}: bad row '{line}'")
            tables[name].append(row)

    for fact in FACTS:
        if fact not in facts:
            raise TableError(f"{path} has no {fact} line")
    for clock in CLOCKS:
        if clock not in facts["clock"]:
            raise TableError(f"{path} has no period of {clock}")
    for name, _ in TABLES.values():
        if not tables[name]:
            raise TableError(f"{path} lists no {name}")
    for branch in BRANCHES:
        if not any(sink["branch"] == branch for sink in tables["sinks"]):
            raise TableError(f"{path} lists no sink of the {branch} branch")
    roots = {gate["branch"]: gate["gate"] for gate in tables["gates"] if gate["kind"] == "root"}
    if roots != {branch: prefix + gate for branch, gate in ROOT_GATES.items()}:
        raise TableError(f"{path}: root gates {sorted(roots.values())} are not the three of the plan")
    return facts, tables


def read_corners(tool, paths, prefix=""):
    """Every table, or a message naming the first that cannot be read."""
    try:
        return [read_arrivals(path, prefix) for path in paths]
    except TableError as error:
        raise SystemExit(f"{tool}: {error}")


# ---------------------------------------------------------------- figures


def by_branch(sinks):
    groups = defaultdict(list)
    for sink in sinks:
        groups[sink["branch"]].append(sink["late"])
    return {branch: (len(values), min(values), sum(values) / len(values), max(values))
            for branch, values in groups.items()}


def clock_of(sink):
    return "ring_clk" if sink["branch"] == "ring_clk" else "clk"


def spread(sinks):
    """Insertion range and skew of late arrivals, macro pins included, and the two ends."""
    first = min(sinks, key=lambda sink: sink["late"])
    last = max(sinks, key=lambda sink: sink["late"])
    return {"skew": last["late"] - first["late"], "first": first, "last": last}


def per_clock(sinks):
    """Spread of each clock and of both together."""
    figures = {}
    for clock in CLOCKS:
        figures[clock] = spread([sink for sink in sinks if clock_of(sink) == clock])
    figures["both"] = spread(sinks)
    return figures


def judge(corner, sinks, max_insertion, max_skew):
    """Misses of one table against the insertion and per-clock skew limits."""
    misses = []
    late = sorted((sink for sink in sinks if sink["late"] > max_insertion), key=lambda sink: -sink["late"])
    for sink in late[:10]:
        misses.append(f"{corner}: insertion {sink['late']:.1f} ps at {sink['pin']} over {max_insertion:.0f}")
    if len(late) > 10:
        misses.append(f"{corner}: insertion over {max_insertion:.0f} ps at {len(late) - 10} more sinks")
    figures = per_clock(sinks)
    for clock in CLOCKS:
        if figures[clock]["skew"] > max_skew:
            misses.append(f"{corner}: {clock} skew {figures[clock]['skew']:.1f} ps over {max_skew:.0f}")
    return misses


def limits(settings):
    for name in ("clock_max_insertion", "clock_max_skew"):
        if name not in settings:
            raise SystemExit(f"clock_report: the configuration sets no {name}")
    return float(settings["clock_max_insertion"]), float(settings["clock_max_skew"])


# ---------------------------------------------------------------- report


def main():
    parser = argparse.ArgumentParser(description="Clock tree report from per-corner arrival tables")
    parser.add_argument("--config", required=True, nargs="+", help="layout settings with the clock limits and the hierarchy prefix")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("tables", nargs="+", help="arrival tables of one stage and mode, one a corner, slow first")
    args = parser.parse_args()

    settings = read_config(args.config)
    max_insertion, max_skew = limits(settings)
    corners = read_corners("clock_report", args.tables, hierarchy_prefix(settings))
    names = [facts["corner"] for facts, _ in corners]
    facts, first_tables = corners[0]
    for other, _ in corners[1:]:
        if (other["stage"], other["mode"]) != (facts["stage"], facts["mode"]):
            raise SystemExit("clock_report: the tables mix stages or modes")

    lines = []
    misses = []
    lines.append(f"Clock report of {facts['stage']} in {facts['mode']} mode, {facts['parasitics']} wires, "
                 f"late arrivals with derates in ps")
    lines.append("")
    lines.append("Root clock gates (lower left, um)")
    for gate in first_tables["gates"]:
        if gate["kind"] == "root":
            lines.append(f"  {gate['gate']:<24} {gate['x']:9.3f} {gate['y']:9.3f}  {gate['master']:<20} "
                         f"fanout {gate['fanout']}")
    fine = [gate for gate in first_tables["gates"] if gate["kind"] == "fine"]
    lines.append(f"  and {len(fine)} fine clock gates")

    lines.append("")
    lines.append("Insertion by branch")
    head = "  {:<14} {:>6}".format("branch", "sinks")
    for corner in names:
        head += "  {:>7} {:>7} {:>7}".format(corner + " min", "mean", "max")
    lines.append(head)
    tables = [by_branch(tables["sinks"]) for _, tables in corners]
    for branch in BRANCHES:
        row = "  {:<14} {:>6}".format(branch, tables[0][branch][0])
        for table in tables:
            count, low, mean, high = table[branch]
            row += "  {:7.1f} {:7.1f} {:7.1f}".format(low, mean, high)
        lines.append(row)


    lines.append("")
    lines.append("Macro clock pins")
    lines.append("  {:<44} {:<12}".format("pin", "branch") + "".join(f" {corner:>8}" for corner in names))
    macros = [{sink["pin"]: sink for sink in tables["sinks"] if sink["kind"] == "macro"} for _, tables in corners]
    for pin in sorted(macros[0]):
        row = "  {:<44} {:<12}".format(pin, macros[0][pin]["branch"])
        for table in macros:
            row += " {:8.1f}".format(table[pin]["late"]) if pin in table else " {:>8}".format("-")
        lines.append(row)

    lines.append("")
    lines.append(f"Limits: insertion {max_insertion:.0f} ps at every sink, skew {max_skew:.0f} ps "
                 f"for each clock with the macro pins")
    for (_, tables), corner in zip(corners, names):
        sinks = tables["sinks"]
        figures = per_clock(sinks)
        for clock in CLOCKS:
            clock_figures = figures[clock]
            first, last = clock_figures["first"], clock_figures["last"]
            lines.append(f"  {corner}: {clock} insertion up to {last['late']:.1f} ps at {last['pin']}")
            lines.append(f"  {corner}: {clock} skew {clock_figures['skew']:.1f} ps, from {first['pin']} "
                         f"({first['late']:.1f}) to {last['pin']} ({last['late']:.1f})")
        lines.append(f"  {corner}: skew of both clocks {figures['both']['skew']:.1f} ps, not judged")
        worst = max(tables["slews"], key=lambda slew: slew["slew"])
        lines.append(f"  {corner}: clock slew up to {worst['slew']:.1f} ps at {worst['pin']} "
                     f"({worst['branch']}), not judged")
        misses.extend(judge(corner, sinks, max_insertion, max_skew))

    lines.append("")
    lines.extend(f"MISS  {miss}" for miss in misses)
    lines.append("clock report: " + ("fail" if misses else "pass"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
