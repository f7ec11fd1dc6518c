#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py : clock tree report and its insertion and skew limits
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

BRANCHES = ("ungated root", "front gate", "cache gate", "packer gate", "ring_clk")

# ---------------------------------------------------------------- inputs


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_arrivals(path):
    """Header facts and sink rows of one corner's table."""
    facts = {"gate": []}
    sinks = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                if words[0] == "gate":
                    facts["gate"].append((words[1], float(words[2]), float(words[3])))
                else:
                    facts[words[0]] = " ".join(words[1:])
                continue
            fields = line.split("\t")
            if fields[0] == "pin":
                continue
            if len(fields) != 7:
                raise SystemExit(f"clock_report: {path}: bad row '{line}'")
            pin, kind, branch, x, y, early, late = fields
            sinks.append({"pin": pin, "kind": kind, "branch": branch, "x": float(x), "y": float(y),
                          "early": float(early), "late": float(late)})
    if not sinks:
        raise SystemExit(f"clock_report: {path} lists no sink")
    return facts, sinks


# ---------------------------------------------------------------- figures


def by_branch(sinks):
    groups = defaultdict(list)
    for sink in sinks:
        groups[sink["branch"]].append(sink["late"])
    return {branch: (len(values), min(values), sum(values) / len(values), max(values))
            for branch, values in groups.items()}


def core_skew(sinks):
    """Spread of the late arrivals of clk at its registers and macro pins, and its two ends."""
    core = [sink for sink in sinks if sink["branch"] != "ring_clk"]
    first = min(core, key=lambda sink: sink["late"])
    last = max(core, key=lambda sink: sink["late"])
    return last["late"] - first["late"], first, last


def main():
    parser = argparse.ArgumentParser(description="Clock tree report from per-corner arrival tables")
    parser.add_argument("--config", required=True, help="flow/config.tcl with the clock limits")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("tables", nargs="+", help="arrival tables, one a corner, slow first")
    args = parser.parse_args()

    settings = read_config(args.config)
    max_insertion = float(settings["clock_max_insertion"])
    max_skew = float(settings["clock_max_skew"])
    corners = [read_arrivals(path) for path in args.tables]
    names = [facts["corner"] for facts, _ in corners]

    lines = []
    misses = []
    facts = corners[0][0]
    lines.append(f"Clock report of {facts['stage']}, {facts['parasitics']} wires, "
                 f"late arrivals with derates in ps")
    lines.append("")
    lines.append("Root clock gates (lower left, um)")
    for name, x, y in facts["gate"]:
        lines.append(f"  {name:<24} {x:9.3f} {y:9.3f}")

    lines.append("")
    lines.append("Insertion by branch")
    head = "  {:<14} {:>6}".format("branch", "sinks")
    for corner in names:
        head += "  {:>7} {:>7} {:>7}".format(corner + " min", "mean", "max")
    lines.append(head)
    tables = [by_branch(sinks) for _, sinks in corners]
    for branch in BRANCHES:
        if branch not in tables[0]:
            misses.append(f"branch {branch} has no sink")
            continue
        row = "  {:<14} {:>6}".format(branch, tables[0][branch][0])
        for table in tables:
            count, low, mean, high = table.get(branch, (0, 0.0, 0.0, 0.0))
            row += "  {:7.1f} {:7.1f} {:7.1f}".format(low, mean, high)
        lines.append(row)

    lines.append("")
    lines.append("Macro clock pins")
    lines.append("  {:<44} {:<12}".format("pin", "branch") + "".join(f" {corner:>8}" for corner in names))
    macros = [{sink["pin"]: sink for sink in sinks if sink["kind"] == "macro"} for _, sinks in corners]
    for pin in sorted(macros[0]):
        row = "  {:<44} {:<12}".format(pin, macros[0][pin]["branch"])
        for table in macros:
            row += " {:8.1f}".format(table[pin]["late"]) if pin in table else " {:>8}".format("-")
        lines.append(row)

    lines.append("")
    lines.append(f"Limits: insertion {max_insertion:.0f} ps at every sink, skew of clk {max_skew:.0f} ps with the macro pins")
    for (facts, sinks), corner in zip(corners, names):
        skew, first, last = core_skew(sinks)
        latest = max(sinks, key=lambda sink: sink["late"])
        lines.append(f"  {corner}: insertion up to {latest['late']:.1f} ps at {latest['pin']}")
        lines.append(f"  {corner}: skew {skew:.1f} ps, from {first['pin']} ({first['late']:.1f}) "
                     f"to {last['pin']} ({last['late']:.1f})")
        late = sorted((sink for sink in sinks if sink["late"] > max_insertion), key=lambda sink: -sink["late"])
        for sink in late[:10]:
            misses.append(f"{corner}: insertion {sink['late']:.1f} ps at {sink['pin']} over {max_insertion:.0f}")
        if len(late) > 10:
            misses.append(f"{corner}: insertion over {max_insertion:.0f} ps at {len(late) - 10} more sinks")
        if skew > max_skew:
            misses.append(f"{corner}: skew {skew:.1f} ps over {max_skew:.0f}")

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
