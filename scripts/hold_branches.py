#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_branches.py : hand-off section on hold across clock branches
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import re
import sys

BRANCHES = ("ungated root", "front gate", "cache gate", "packer gate", "ring_clk")
GROUPS = ("banks", "output buffers", "tags")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COLUMNS = ("table", "group", "direction", "scope", "launch", "capture", "status",
           "slack_ps", "skew_ps", "hold_buffers", "startpoint", "endpoint")
STATUSES = {"timed": None, "no timed path": "none", "not timed (false path)": "false path"}
TITLE = "Hold across clock branches"
SCAN_GROUP = "scan inputs"
CHECKED_PINS = ("D", "SI")
LOCKUP_PREFIX = "scan_lockup_"


def fail(message):
    raise SystemExit(f"hold_branches: {message}")


# ---------------------------------------------------------------- inputs


def read_table(path):
    """Header facts and worst paths of one corner and mode."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    facts = {"branch": [], "group": {}, "scan": {}}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key == "branch":
                    facts["branch"].append(value.split("\t")[0])
                elif key == "scan":
                    fields = value.split("\t")
                    if len(fields) != 2 or fields[0] not in BRANCHES or not fields[1].isdigit():
                        fail(f"{where}: cannot parse '{line}'")
                    facts["scan"][fields[0]] = int(fields[1])
                elif key == "group":
                    fields = value.split("\t")
                    if len(fields) != 3:
                        fail(f"{where}: cannot parse '{line}'")
                    facts["group"][fields[0]] = fields[2]
                else:
                    facts[key] = value
                continue
            fields = line.split("\t")
            if tuple(fields) == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{where}: cannot parse '{line}'")
            row = dict(zip(COLUMNS, fields))
            rows.append(parse_row(row, where, line))
    for key in ("stage", "corner", "mode", "parasitics"):
        if key not in facts:
            fail(f"{path} states no {key}")
    if sorted(facts["branch"]) != sorted(BRANCHES):
        fail(f"{path} lists the branches {facts['branch']}, not {list(BRANCHES)}")
    return facts, rows


def parse_row(row, where, line):
    if row["table"] == "sram":
        known = (row["group"] in GROUPS and row["direction"] in ("read", "write")
                 and row["scope"] in ("cross", "own"))
    else:
        known = ((row["table"], row["group"]) in (("pair", "registers"), ("scan", SCAN_GROUP))
                 and row["launch"] in BRANCHES and row["capture"] in BRANCHES)
    if not known or row["status"] not in STATUSES:
        fail(f"{where}: cannot parse '{line}'")
    if row["status"] != "timed":
        if any(row[key] != "-" for key in ("slack_ps", "skew_ps", "hold_buffers")):
            fail(f"{where}: an untimed path carries figures in '{line}'")
        return row
    try:
        row["slack_ps"] = float(row["slack_ps"])
        row["skew_ps"] = float(row["skew_ps"])
        row["hold_buffers"] = int(row["hold_buffers"])
    except ValueError:
        fail(f"{where}: cannot parse '{line}'")
    return row


# ---------------------------------------------------------------- scan flop checks


def hold_checks(path, pattern):
    """Hold groups on D and SI of the cells that match pattern, by cell and pin."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        handle = opener(path, "rt")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    found = {}
    scopes = []
    group = None
    table = None
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opening:
                kind = opening.group(1)
                scopes.append((kind, opening.group(2).strip('"')))
                if kind == "timing":
                    names = dict(scopes)
                    wanted = (fnmatch.fnmatchcase(names.get("cell", ""), pattern)
                              and names.get("pin") in CHECKED_PINS)
                    group = {"cell": names.get("cell"), "pin": names.get("pin"), "tables": {}} if wanted else None
                elif kind.endswith("_constraint") and group is not None:
                    table = group["tables"].setdefault(kind, {"index": [], "values": []})
                continue
            if text.startswith("}"):
                if not scopes:
                    fail(f"{path}:{number}: a group closes that was never opened")
                kind, _ = scopes.pop()
                if kind == "timing":
                    if group is not None and group.get("timing_type", "").startswith("hold_"):
                        found.setdefault((group["cell"], group["pin"]), []).append(group)
                    group = None
                elif kind.endswith("_constraint"):
                    table = None
                continue
            if group is None:
                continue
            if table is not None:
                if text.startswith("index_"):
                    table["index"].append(text)
                elif text.startswith(("values", '"')):
                    for row in re.findall(r'"([^"]*)"', text):
                        table["values"].extend(float(value) for value in row.split(","))
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute:
                group[attribute.group(1)] = attribute.group(2)
                if attribute.group(1) == "timing_type":
                    group["line"] = number
    return found


def scan_checks(paths, pattern, quoted):
    """The quoted cell's hold groups, once every cell that matches pattern in every file is found to
    carry on D and on SI exactly one hold check without a condition, nowhere below the others."""
    quote = None
    cells = set()
    for path in paths:
        checks = hold_checks(path, pattern)
        if not checks:
            fail(f"{path} has no cell {pattern} with hold checks")
        for cell in {cell for cell, _ in checks}:
            cells.add(cell)
            for pin in CHECKED_PINS:
                groups = checks.get((cell, pin), [])
                bare = [group for group in groups if "when" not in group]
                conditioned = [group for group in groups if "when" in group]
                where = f"{os.path.basename(path)}, {cell} pin {pin}"
                if len(bare) != 1 or not conditioned:
                    fail(f"{where} has {len(bare)} hold checks without a condition and {len(conditioned)} "
                         "with one, so the func and shift figures no longer follow from the library")
                plain = bare[0]["tables"]
                for group in conditioned:
                    other = group["tables"]
                    if not plain or plain.keys() != other.keys() or any(
                            plain[kind]["index"] != other[kind]["index"]
                            or len(plain[kind]["values"]) != len(other[kind]["values"]) for kind in plain):
                        fail(f"{where}: the hold tables for {group['when']} cannot be compared")
                    if any(low < high for kind in plain
                           for low, high in zip(plain[kind]["values"], other[kind]["values"])):
                        fail(f"{where}: the hold check without a condition lies below the one for {group['when']}")
        if quote is None and (quoted, "D") in checks:
            quote = (path, [group for pin in CHECKED_PINS for group in checks[(quoted, pin)]])
    if quote is None:
        fail(f"no library holds the cell {quoted}")
    return quote[0], quote[1], len(cells)


# ---------------------------------------------------------------- figures


def worst(rows):
    """The timed row of least slack, else the first untimed one."""
    timed = [row for row in rows if row["status"] == "timed"]
    if timed:
        return min(timed, key=lambda row: row["slack_ps"])
    false_paths = [row for row in rows if row["status"] == "not timed (false path)"]
    return (false_paths or rows)[0]


def cell(row):
    if row["status"] != "timed":
        return STATUSES[row["status"]]
    return f"{row['slack_ps']:.1f} ({row['skew_ps']:+.1f}, {row['hold_buffers']})"


def simple_table(head, body):
    widths = [max(len(text) for text in column) for column in zip(head, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Section on hold across clock branches")
    parser.add_argument("--commit", required=True, help="commit of the tree the tables came from")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    parser.add_argument("--liberty", action="append", required=True,
                        help="sequential library of the kit, the first with the quoted cell quoted")
    parser.add_argument("--scan-cells", required=True, help="name pattern of the kit's scan flops")
    parser.add_argument("--quote-cell", required=True, help="scan flop whose hold checks are quoted")
    parser.add_argument("tables", nargs="+", help="tables of hold_branches.tcl, one a corner and mode")
    args = parser.parse_args()

    sessions = {}
    for path in args.tables:
        facts, rows = read_table(path)
        key = (facts["mode"], facts["corner"])
        if key in sessions:
            fail(f"{path} repeats {key[0]} mode at {key[1]}")
        sessions[key] = (path, facts, rows)
    order = [(mode, corner) for mode in MODES for corner in CORNERS]
    for mode, corner in order:
        if (mode, corner) not in sessions:
            fail(f"no table of {mode} mode at {corner}")
    stages = {(facts["stage"], facts["parasitics"]) for _, facts, _ in sessions.values()}
    if len(stages) != 1:
        fail(f"the tables come from different databases: {sorted(stages)}")
    stage, parasitics = stages.pop()

    # Rows by corner and mode, every group and pair required
    groups = {}
    pairs = {}
    scans = {}
    misses = []
    for (mode, corner), (path, facts, rows) in sessions.items():
        for row in rows:
            if row["table"] == "sram":
                key = (row["group"], row["direction"], row["scope"])
                groups.setdefault(key, {}).setdefault((mode, corner), []).append(row)
            else:
                key = (row["launch"], row["capture"])
                table, label = (pairs, "pair") if row["table"] == "pair" else (scans, "scan hop")
                if (mode, corner) in table.get(key, {}):
                    fail(f"{path} repeats the {label} {key[0]} to {key[1]}")
                table.setdefault(key, {})[(mode, corner)] = [row]
            if row["status"] == "timed" and row["slack_ps"] < 0:
                hop = "scan hop " if row["table"] == "scan" else ""
                misses.append(f"hold {row['slack_ps']:.2f} ps at {corner} in {mode} mode, "
                              f"{hop}{row['launch']} to {row['capture']}, "
                              f"from {row['startpoint']} to {row['endpoint']}")
        for group in GROUPS:
            if group not in facts["group"]:
                fail(f"{path} names no SRAM group {group}")
            for direction in ("read", "write"):
                for scope in ("cross", "own"):
                    if (mode, corner) not in groups.get((group, direction, scope), {}):
                        fail(f"{path} has no row for the {group} {direction} paths, {scope} branch")
        for launch in BRANCHES:
            for capture in BRANCHES:
                if (mode, corner) not in pairs.get((launch, capture), {}):
                    fail(f"{path} has no row for the pair {launch} to {capture}")

        # Scan hops are listed in shift mode only.
        if mode != "shift":
            if facts["scan"] or any(row["table"] == "scan" for row in rows):
                fail(f"{path} lists scan hops, which only shift mode takes")
            continue
        if sorted(facts["scan"]) != sorted(BRANCHES):
            fail(f"{path} counts scan inputs on {sorted(facts['scan'])}, not {list(BRANCHES)}")
        for launch in BRANCHES:
            for capture in BRANCHES:
                if (mode, corner) not in scans.get((launch, capture), {}):
                    fail(f"{path} has no row for the scan hop {launch} to {capture}")

    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        print("hold branches: fail, hold is not met at every corner and mode")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    # ---------------------------------------------------------------- section
    head_sessions = [f"{mode} {corner}" for mode, corner in order]
    group_facts = sessions[order[0]][1]["group"]
    lines = [TITLE, "-" * len(TITLE), ""]
    lines.append("Short paths between an SRAM and a register on another clock branch are the block's "
                 "hold risk under on-chip variation, because the two ends see different parts of the "
                 "clock tree. The worst hold slack of these paths is given below for every SRAM group "
                 "and every ordered pair of branches, at both corners and in both modes.")
    lines.append("")
    lines.append(f"The figures were taken from the routed database of stage {stage} at commit "
                 f"{args.commit}, timed with the parasitics extracted after the ECO "
                 f"(``{parasitics}``). Each cell of the tables gives the hold slack, then in "
                 "parentheses the clock skew and the number of hold buffers on the data path, all "
                 "times in ps. The skew is the capture clock arrival less the launch clock arrival "
                 "at the two clock pins, before pessimism removal. A cell reads ``false path`` where "
                 "the constraints take hold off the paths, and ``none`` where no path joins the two "
                 "ends.")
    lines.append("")

    all_rows = [(mode, corner, row) for (mode, corner), (_, _, rows) in sessions.items() for row in rows
                if row["status"] == "timed" and row["scope"] == "cross" and row["table"] != "scan"]
    if all_rows:
        mode, corner, least = min(all_rows, key=lambda item: item[2]["slack_ps"])
        lines.append(f"The least hold slack across branches is {least['slack_ps']:.1f} ps, from "
                     f"{least['launch']} to {least['capture']} in {mode} mode at the {corner} corner. "
                     f"Hold is met on every path reported here.")
        mode, corner, padded = max(all_rows, key=lambda item: item[2]["hold_buffers"])
        lines.append("")
        lines.append(f"Of these worst paths, the one with the most hold buffers runs from {padded['launch']} to "
                     f"{padded['capture']} in {mode} mode at the {corner} corner, through "
                     f"{padded['hold_buffers']} buffers with a skew of {padded['skew_ps']:+.1f} ps.")
        lines.append("")

    compared = []
    lines.append("The SRAM groups are listed in the table below. Read paths start at the SRAM outputs "
                 "and write paths end at their inputs. Each cross row is compared with the same paths "
                 "inside the SRAM's own branch.")
    lines.append("")
    body = []
    for group in GROUPS:
        for direction in ("read", "write"):
            for scope in ("cross", "own"):
                by_session = groups[(group, direction, scope)]
                picks = [worst(by_session[key]) for key in order]
                ends = []
                for pick in picks:
                    if pick["status"] == "timed" and (pick["launch"], pick["capture"]) not in ends:
                        ends.append((pick["launch"], pick["capture"]))
                branches = ", ".join(f"{launch} to {capture}" for launch, capture in ends) or "-"
                body.append([f"{group} ({group_facts[group]})", direction, scope, branches]
                            + [cell(pick) for pick in picks])
                compared.append((f"{group} {direction} {scope}", picks))
    lines.extend(simple_table(["SRAM group (branch)", "Path", "Scope", "Launch to capture"] + head_sessions, body))
    lines.append("")

    lines.append("Register-to-register paths are listed in the table below by ordered pair of "
                 "branches, latches included.")
    lines.append("")
    body = []
    for launch in BRANCHES:
        for capture in BRANCHES:
            by_session = pairs[(launch, capture)]
            body.append([launch, capture] + [cell(by_session[key][0]) for key in order])
            compared.append((f"{launch} to {capture}", [by_session[key][0] for key in order]))
    lines.extend(simple_table(["Launch", "Capture"] + head_sessions, body))
    lines.append("")

    # ---------------------------------------------------------------- func against shift
    library, quoted, cell_count = scan_checks(args.liberty, args.scan_cells, args.quote_cell)
    shift_only = [label for label, picks in compared
                  if [cell(pick) for pick in picks[:2]] != [cell(pick) for pick in picks[2:]]]
    held_off = all(label.endswith(" to ring_clk") or label.startswith("ring_clk to ")
                   for label in shift_only) and all(
        pick["status"] == "not timed (false path)"
        for label, picks in compared if label in shift_only for pick in picks[:2])
    worst_paths = {mode: [row for (session_mode, _), (_, _, rows) in sessions.items() if session_mode == mode
                          for row in rows if row["table"] == "pair" and row["status"] == "timed"]
                   for mode in MODES}
    to_si = sum(row["endpoint"].endswith("/SI") for row in worst_paths["func"])
    to_d = sum(row["endpoint"].endswith("/D") and not row["endpoint"].startswith(LOCKUP_PREFIX)
               for row in worst_paths["shift"])
    text = (f"The func and shift columns agree in {len(compared) - len(shift_only)} of the "
            f"{len(compared)} rows above.")
    if shift_only and held_off:
        text += (f" The {len(shift_only)} rows that differ ({', '.join(shift_only)}) are false paths "
                 "for hold between clk and ring_clk in func mode, and shift mode times the two clocks "
                 "as related.")
    elif shift_only:
        text += f" The rows that differ are {', '.join(shift_only)}."
    text += (f" The {'other ' if shift_only else ''}figures agree because the scan flop times hold on D "
             "and on SI in either mode. "
             f"Of the {len(worst_paths['func'])} worst register paths that func mode times at the two "
             f"corners, {to_si} end at an SI pin, and of the {len(worst_paths['shift'])} that shift mode "
             f"times, {to_d} end at the D pin of a scan flop.")
    lines.append(text)
    lines.append("")

    lines.append(f"The hold checks of cell {args.quote_cell} in the kit's ``{os.path.basename(library)}`` "
                 "are listed in the table below, each at the line of its timing_type. D and SI each "
                 "carry two checks conditioned on SE and a third with no condition.")
    lines.append("")
    body = [[str(group["line"]), group["pin"], group.get("related_pin", "-"), group["timing_type"],
             group.get("sdf_cond", "-"), group.get("when", "-")] for group in quoted]
    lines.extend(simple_table(["Line", "Pin", "related_pin", "timing_type", "sdf_cond", "when"], body))
    lines.append("")
    lines.append("The case analysis on scan_en switches off the conditioned checks of SI in func mode and "
                 "those of D in shift mode, but never the check without a condition. Func mode therefore "
                 "still times the QN to SI scan hops, and shift mode still times the functional paths to "
                 "D. The check without a condition is nowhere below the conditioned ones in its tables, "
                 f"so it sets the figure in both modes. The same holds for all {cell_count} "
                 f"``{args.scan_cells}`` cells in the {len(set(args.liberty))} sequential libraries that "
                 "the flow reads at the two corners.")
    lines.append("")

    # ---------------------------------------------------------------- scan hops
    shift_order = [key for key in order if key[0] == "shift"]
    scan_counts = sessions[shift_order[0]][1]["scan"]
    scan_rows = [(launch, capture) for launch in BRANCHES for capture in BRANCHES
                 if any(scans[(launch, capture)][key][0]["status"] != "no timed path" for key in shift_order)]
    text = ("Hold over the scan hops alone is given in the table below for shift mode, the only mode in "
            "which they carry data. Each figure is the worst hold slack of the paths from the registers "
            "of the launch branch to the SI pins of the scan flops and the D pins of the lockup latches "
            f"of the capture branch ({sum(scan_counts.values())} scan inputs in all). Pairs that no scan "
            "hop joins are left out.")
    hops = [(corner, scans[key][(mode, corner)][0]) for key in scan_rows for mode, corner in shift_order
            if scans[key][(mode, corner)][0]["status"] == "timed"]
    if hops:
        corner, least = min(hops, key=lambda item: item[1]["slack_ps"])
        text += (f" The least hold slack of the scan hops is {least['slack_ps']:.1f} ps, from "
                 f"{least['launch']} to {least['capture']} at the {corner} corner.")
    latched = sorted({f"{row['launch']} to {row['capture']}" for _, row in hops
                      if row["startpoint"].startswith(LOCKUP_PREFIX)})
    if latched:
        text += (f" The worst hop from {' and from '.join(latched)} starts at a lockup latch, which passes "
                 "its bit while its clock is low, so its slack includes half a period of that clock.")
    lines.append(text)
    lines.append("")
    body = [[launch, capture] + [cell(scans[(launch, capture)][key][0]) for key in shift_order]
            for launch, capture in scan_rows]
    lines.extend(simple_table(["Launch", "Capture"] + [f"{mode} {corner}" for mode, corner in shift_order], body))

    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"hold branches: pass, {len(pairs)} pairs, {len(GROUPS)} SRAM groups and {len(scan_rows)} "
          f"scan hop pairs in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
