#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_branches.py : hand-off section on hold across clock branches
# ---------------------------------------------------------------------------

import argparse
import os
import sys

BRANCHES = ("ungated root", "front gate", "cache gate", "packer gate", "ring_clk")
GROUPS = ("banks", "output buffers", "tags")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COLUMNS = ("table", "group", "direction", "scope", "launch", "capture", "status",
           "slack_ps", "skew_ps", "hold_buffers", "startpoint", "endpoint")
STATUSES = {"timed": None, "no timed path": "none", "not timed (false path)": "false path"}
TITLE = "Hold across clock branches"


def fail(message):
    raise SystemExit(f"hold_branches: {message}")


# ---------------------------------------------------------------- inputs


def read_table(path):
    """Header facts and worst paths of one corner and mode."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    facts = {"branch": [], "group": {}}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key == "branch":
                    facts["branch"].append(value.split("\t")[0])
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
        known = row["table"] == "pair" and row["launch"] in BRANCHES and row["capture"] in BRANCHES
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
    misses = []
    for (mode, corner), (path, facts, rows) in sessions.items():
        for row in rows:
            if row["table"] == "sram":
                key = (row["group"], row["direction"], row["scope"])
                groups.setdefault(key, {}).setdefault((mode, corner), []).append(row)
            else:
                key = (row["launch"], row["capture"])
                if (mode, corner) in pairs.get(key, {}):
                    fail(f"{path} repeats the pair {key[0]} to {key[1]}")
                pairs.setdefault(key, {})[(mode, corner)] = [row]
            if row["status"] == "timed" and row["slack_ps"] < 0:
                misses.append(f"hold {row['slack_ps']:.2f} ps at {corner} in {mode} mode, "
                              f"{row['launch']} to {row['capture']}, "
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
                if row["status"] == "timed" and row["scope"] == "cross"]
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
    lines.extend(simple_table(["Launch", "Capture"] + head_sessions, body))

    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"hold branches: pass, {len(pairs)} pairs and {len(GROUPS)} SRAM groups in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
