#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_document.py : clock tree hand-off document of the routed block
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from clock_report import (BRANCHES, CLOCKS, by_branch, clock_of, hierarchy_prefix, judge, limits, per_clock,
                          read_config, read_corners)

TOOL = "clock_document"
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
GATE_CELL = re.compile(r"^ICG(x\w+?)_ASAP7_75t_(L|R|SL)$")
FLAVOURS = ("SL", "L", "R")
BANNER = "   " + "-" * 75


def fail(message):
    raise SystemExit(f"{TOOL}: {message}")


# ---------------------------------------------------------------- inputs


def collect(paths, prefix):
    """The four tables by mode and corner, checked to describe one and the same tree."""
    found = {}
    for path, (facts, tables) in zip(paths, read_corners(TOOL, paths, prefix)):
        key = (facts["mode"], facts["corner"])
        if key in found:
            fail(f"two tables of {key[0]} mode at {key[1]}")
        found[key] = (path, facts, tables)
    for mode in MODES:
        for corner, _ in CORNERS:
            if (mode, corner) not in found:
                fail(f"no table of {mode} mode at {corner}")
    unknown = sorted(set(found) - {(mode, corner) for mode in MODES for corner, _ in CORNERS})
    if unknown:
        fail(f"unexpected table of {unknown[0][0]} mode at {unknown[0][1]}")

    path, facts, tables = found[("func", "slow")]
    if facts["parasitics"] != "extracted":
        fail(f"{path} is not from a routed database ({facts['parasitics']} wires)")
    pins = sorted(sink["pin"] for sink in tables["sinks"])
    for other_path, other_facts, other_tables in found.values():
        if other_facts["stage"] != facts["stage"] or other_facts["parasitics"] != facts["parasitics"]:
            fail(f"{other_path} is of stage {other_facts['stage']}, {path} of {facts['stage']}")
        if len(other_tables["sinks"]) != len(pins):
            fail(f"sink count differs: {len(pins)} in {path}, {len(other_tables['sinks'])} in {other_path}")
        if sorted(sink["pin"] for sink in other_tables["sinks"]) != pins:
            fail(f"{other_path} and {path} list different sinks")
        if other_tables["gates"] != tables["gates"]:
            fail(f"{other_path} and {path} list different clock gates")
    return {key: (facts, tables) for key, (_, facts, tables) in found.items()}


def hold_section(path):
    """Title and body lines of the hold fragment, one section with its title underlined by '-'."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"hold fragment {path}: {error.strerror}")
    titles = [index for index in range(len(lines) - 1)
              if lines[index].strip() and not lines[index][0].isspace() and not lines[index].startswith("..")
              and re.fullmatch(r"-{3,}", lines[index + 1]) and len(lines[index + 1]) >= len(lines[index].rstrip())]
    if not titles:
        fail(f"{path} has no section title")
    if len(titles) > 1:
        fail(f"{path} holds {len(titles)} sections, one expected")

    # Only blank lines and comments, such as a banner, may stand before the title.
    in_comment = False
    for line in lines[:titles[0]]:
        if line.startswith(".."):
            in_comment = True
        elif line.strip() and not (in_comment and line[0].isspace()):
            fail(f"{path} has text before its section title")
        elif not line.strip():
            in_comment = False
    return lines[titles[0]].strip(), lines[titles[0] + 2:]


# ---------------------------------------------------------------- layout


def literal(name):
    return f"``{name}``"


def table(header, rows, right=()):
    """reStructuredText simple table, columns named in right aligned to the right."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if index in right else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule]


class Document:
    def __init__(self):
        self.lines = []
        self.number = 0

    def add(self, *lines):
        self.lines.extend(lines)

    def paragraph(self, text):
        words = text.split()
        line = ""
        for word in words:
            if line and len(line) + 1 + len(word) > 79:
                self.lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        self.lines.extend([line, ""])

    def section(self, title):
        self.number += 1
        heading = f"{self.number}. {title}"
        self.lines.extend([heading, "-" * len(heading), ""])

    def table(self, sentence, header, rows, right=()):
        self.paragraph(sentence)
        self.lines.extend(table(header, rows, right) + [""])


def ps(value):
    return f"{value:.1f}"


def scene_name(mode, label):
    return f"{mode} {label}"


# ---------------------------------------------------------------- figures


def gate_cell(name):
    match = GATE_CELL.match(name)
    if not match:
        fail(f"clock gate cell {name} has no drive and flavour that can be read")
    return match.group(1), match.group(2)


def sram_instance(pin):
    return pin.rsplit("/", 1)[0]


def mean_insertion(sinks, clock):
    values = [sink["late"] for sink in sinks if clock_of(sink) == clock]
    return sum(values) / len(values)


# ---------------------------------------------------------------- document


def write(args, settings, scenes):
    max_insertion, max_skew = limits(settings)
    facts, tables = scenes[("func", "slow")]
    gates = tables["gates"]
    sinks = tables["sinks"]
    branch_sinks = Counter(sink["branch"] for sink in sinks)
    srams = sorted(sink["pin"] for sink in sinks if sink["kind"] == "macro")
    document = Document()

    document.add("..", BANNER, "   clock_report.rst : clock tree of the routed block, generated", BANNER, "")
    title = "Clock tree of the routed block"
    document.add(title, "=" * len(title), "")
    document.paragraph(f"This document is generated by ``{args.command}`` from the routed database "
                       f"(stage ``{facts['stage']}``, commit ``{args.commit}``) by "
                       f"``scripts/clock_document.py``.")
    document.paragraph("Arrivals are late arrivals with the on-chip variation derates of the constraints, "
                       "on extracted wires, in ps. The fakerams have timing views at the typical corner "
                       "only, which every corner takes, so figures at the SRAM clock pins are estimates.")

    # clocks
    document.section("Clocks and branches")
    rows = []
    for clock in CLOCKS:
        count = sum(1 for sink in sinks if clock_of(sink) == clock)
        macros = sum(1 for sink in sinks if clock_of(sink) == clock and sink["kind"] == "macro")
        rows.append([literal(clock), ps(scenes[("func", "slow")][0]["clock"][clock]),
                     ps(scenes[("shift", "slow")][0]["clock"][clock]), count, macros])
    document.table("The block has two clock ports, whose periods and sinks are listed below. A sink is "
                   "the clock pin of a register, a latch or an SRAM.",
                   ["Clock", "Func period (ps)", "Shift period (ps)", "Sinks", "SRAM pins"], rows,
                   right={1, 2, 3, 4})
    document.paragraph("The clk tree is split into four branches: the ungated root and the branches of "
                       "the front, cache and packer root clock gates. ring_clk has a tree of its own. It "
                       "is asynchronous to clk in func mode, and the two clocks are timed as related in "
                       f"shift mode. The routed clock tree is shown in ``{args.picture}``.")
    document.add(f".. image:: {os.path.relpath(args.picture, os.path.dirname(args.out) or '.')}", "   :width: 480", "")

    # root gates
    document.section("Root clock gates")
    rows = []
    for gate in sorted((gate for gate in gates if gate["kind"] == "root"), key=lambda gate: gate["gate"]):
        rows.append([literal(gate["gate"]), gate["branch"], gate["master"], f"{gate['x']:.3f}", f"{gate['y']:.3f}",
                     gate["fanout"], branch_sinks[gate["branch"]]])
    document.table("The root clock gates are listed below with the lower left corner of each cell, in um. "
                   "Loads are the input pins on the gate's output net, and sinks are those reached "
                   "through the branch. All four tables give the same gates.",
                   ["Gate", "Branch", "Cell", "x", "y", "Loads", "Sinks"], rows, right={3, 4, 5, 6})

    # fine gates
    document.section("Fine clock gates")
    fine = [gate for gate in gates if gate["kind"] == "fine"]
    drives = defaultdict(Counter)
    flavours = defaultdict(Counter)
    loads = defaultdict(list)
    for gate in fine:
        drive, flavour = gate_cell(gate["master"])
        drives[gate["branch"]][drive] += 1
        flavours[gate["branch"]][flavour] += 1
        loads[gate["branch"]].append(gate["fanout"])
    drive_names = sorted({drive for counts in drives.values() for drive in counts},
                         key=lambda drive: (len(drive), drive))
    rows = []
    for branch in BRANCHES:
        count = len(loads[branch])
        mean_loads = f"{sum(loads[branch]) / count:.1f}" if count else "-"
        rows.append([branch, count] + [flavours[branch][flavour] for flavour in FLAVOURS]
                    + [drives[branch][drive] for drive in drive_names] + [mean_loads])
    rows.append(["all", len(fine)] + [sum(flavours[branch][flavour] for branch in BRANCHES) for flavour in FLAVOURS]
                + [sum(drives[branch][drive] for branch in BRANCHES) for drive in drive_names]
                + [f"{sum(gate['fanout'] for gate in fine) / len(fine):.1f}"])
    document.table(f"Every clock gate cell other than the root gates is a fine gate, and sits in the branch "
                   f"of its clock input. The {len(fine)} fine gates are counted below by branch, threshold "
                   f"flavour and drive, with their mean loads.",
                   ["Branch", "Gates"] + list(FLAVOURS) + [f"ICG{drive}" for drive in drive_names] + ["Mean loads"],
                   rows, right=set(range(1, 3 + len(FLAVOURS) + len(drive_names))))

    # insertion by branch
    document.section("Insertion by branch")
    for mode in MODES:
        figures = {label: by_branch(scenes[(mode, corner)][1]["sinks"]) for corner, label in CORNERS}
        rows = []
        for branch in BRANCHES:
            row = [branch, figures["SS"][branch][0]]
            for _, label in CORNERS:
                row += [ps(value) for value in figures[label][branch][1:]]
            rows.append(row)
        header = ["Branch", "Sinks"] + [f"{label} {figure}" for _, label in CORNERS for figure in ("min", "mean", "max")]
        document.table(f"Insertion in {mode} mode, macro pins included, is given below by branch in ps.",
                       header, rows, right=set(range(1, 8)))

    # SRAM clock pins
    document.section("SRAM clock pins")
    arrivals = {key: {sink["pin"]: sink for sink in tables["sinks"]} for key, (_, tables) in scenes.items()}
    rows = []
    for pin in srams:
        rows.append([literal(sram_instance(pin)), arrivals[("func", "slow")][pin]["branch"]]
                    + [ps(arrivals[(mode, corner)][pin]["late"]) for mode in MODES for corner, _ in CORNERS])
    document.table(f"Insertion at each of the {len(srams)} SRAM clock pins is listed below by instance, in ps.",
                   ["Instance", "Branch"] + [scene_name(mode, label) for mode in MODES for _, label in CORNERS],
                   rows, right={2, 3, 4, 5})

    # per clock
    document.section("Insertion and skew by clock")
    spreads = {key: per_clock(tables["sinks"]) for key, (_, tables) in scenes.items()}
    for mode in MODES:
        rows = []
        for clock in CLOCKS + ("both",):
            name = "both clocks" if clock == "both" else literal(clock)
            row = [name]
            for corner, _ in CORNERS:
                figures = spreads[(mode, corner)][clock]
                row += [ps(figures["first"]["late"]), ps(figures["last"]["late"]), ps(figures["skew"])]
            rows.append(row)
        header = ["Clock"] + [f"{label} {figure}" for _, label in CORNERS for figure in ("min", "max", "skew")]
        document.table(f"Insertion and skew in {mode} mode, macro pins included, are given below by clock "
                       f"in ps. Skew is the spread of late arrivals over the sinks of a clock.",
                       header, rows, right=set(range(1, 7)))
    gaps = []
    for corner, label in CORNERS:
        sinks_here = scenes[("func", corner)][1]["sinks"]
        gap = mean_insertion(sinks_here, 'ring_clk') - mean_insertion(sinks_here, 'clk')
        gaps.append(f"{abs(gap):.1f} ps {'later' if gap > 0 else 'earlier'} at {label}")
    clk_ends = spreads[("func", "slow")]["clk"]
    document.paragraph(f"The mean insertion of ring_clk lies {' and '.join(gaps)} than that of clk, "
                       f"in func mode. The skew of both clocks together is given for reference "
                       f"and is not judged. At SS in func mode the earliest clk sink is "
                       f"{literal(clk_ends['first']['pin'])} and the latest "
                       f"{literal(clk_ends['last']['pin'])}.")

    # slew
    document.section("Clock slew")
    rows = []
    worst_by_scene = {}
    for branch in BRANCHES:
        row = [branch]
        for mode in MODES:
            for corner, _ in CORNERS:
                slews = {slew["branch"]: slew for slew in scenes[(mode, corner)][1]["slews"]}
                if branch not in slews:
                    fail(f"no slew of the {branch} branch in {mode} mode at {corner}")
                row.append(ps(slews[branch]["slew"]))
                best = worst_by_scene.get((mode, corner))
                if best is None or slews[branch]["slew"] > best["slew"]:
                    worst_by_scene[(mode, corner)] = slews[branch]
        rows.append(row)
    document.table("The worst slew at the sink clock pins of each branch is listed below in ps.",
                   ["Branch"] + [scene_name(mode, label) for mode in MODES for _, label in CORNERS], rows,
                   right={1, 2, 3, 4})
    worst = worst_by_scene[("func", "slow")]
    document.paragraph(f"The worst slew at SS in func mode is at {literal(worst['pin'])}, in the "
                       f"{worst['branch']} branch. Slew has no limit of its own here.")

    # verdict
    document.section("Verdict")
    misses = []
    latest = None
    skews = {clock: None for clock in CLOCKS}
    for mode in MODES:
        for corner, label in CORNERS:
            scene_sinks = scenes[(mode, corner)][1]["sinks"]
            misses += judge(f"{mode} {label}", scene_sinks, max_insertion, max_skew)
            last = max(scene_sinks, key=lambda sink: sink["late"])
            if latest is None or last["late"] > latest[0]:
                latest = (last["late"], scene_name(mode, label))
            for clock in CLOCKS:
                skew = spreads[(mode, corner)][clock]["skew"]
                if skews[clock] is None or skew > skews[clock][0]:
                    skews[clock] = (skew, scene_name(mode, label))
    rows = [["Insertion, every sink", f"at most {max_insertion:.0f}", ps(latest[0]), latest[1],
             "pass" if latest[0] <= max_insertion else "fail"]]
    for clock in CLOCKS:
        rows.append([f"Skew of {clock}", f"at most {max_skew:.0f}", ps(skews[clock][0]), skews[clock][1],
                     "pass" if skews[clock][0] <= max_skew else "fail"])
    document.table("The limits of the clock plan and the worst figure over both modes at SS and FF are "
                   "listed below in ps. Both clocks are judged against the same limits.",
                   ["Figure", "Limit", "Worst", "Where", "Result"], rows, right={2})
    if misses:
        document.paragraph(f"**Verdict: fail.** {len(misses)} figures are outside the limits:")
        document.add(*[f"* ``{miss}``" for miss in misses], "")
    else:
        document.paragraph("**Verdict: pass.** Every sink of clk and ring_clk is reached within the "
                           "insertion limit, and the skew of each clock is within its limit, in both modes "
                           "at SS and FF.")

    # hold across branches
    if args.hold:
        title, body = hold_section(args.hold)
        document.section(title)
        while body and not body[0].strip():
            body = body[1:]
        document.add(*body)

    while document.lines and not document.lines[-1].strip():
        document.lines.pop()
    with open(args.out, "w") as handle:
        handle.write("\n".join(document.lines) + "\n")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Clock tree hand-off document from the routed arrival tables")
    parser.add_argument("--config", required=True, nargs="+", help="layout settings with the clock limits and the hierarchy prefix")
    parser.add_argument("--commit", required=True, help="commit of the tree, as git describe gives it")
    parser.add_argument("--hold", help="section on hold across the clock branches, appended last")
    parser.add_argument("--out", required=True, help="document to write")
    parser.add_argument("--picture", default="runs/clock_tree.png", help="picture of the routed clock tree")
    parser.add_argument("--command", default="make clock-document", help="command that writes the document")
    parser.add_argument("tables", nargs="+", help="arrival tables of func and shift mode at slow and fast")
    args = parser.parse_args()

    settings = read_config(args.config)
    scenes = collect(args.tables, hierarchy_prefix(settings))
    if args.hold:
        hold_section(args.hold)
    misses = write(args, settings, scenes)
    print(f"{TOOL}: {args.out} written, verdict {'fail' if misses else 'pass'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
