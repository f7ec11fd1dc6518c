#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_census.py : tables of hold buffers and scan hops
# ---------------------------------------------------------------------------

import argparse
import statistics
import sys
from collections import Counter, defaultdict

TOOL = "hold-census"
STAGES = [("8_cts", "clock tree"), ("9_global_route", "global route")]
KINDS = ["scan", "scan after inverter", "data", "sram", "other sequential", "other"]
KIND_NAMES = {
    "scan": "SI pin of a scan flop",
    "scan after inverter": "SI pin, after an inverter",
    "data": "D pin of a flop",
    "sram": "SRAM input pin",
    "other sequential": "other register pin",
    "other": "other logic",
}


def fail(message):
    print(f"{TOOL}: FAIL, {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}: '{row[column]}' in column {column} is not a number")


# Hold buffers named in a stage's DEF were inserted by that stage or an earlier one.
def hold_names(path):
    names = set()
    inside = False
    try:
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 1 and fields[0] == "-" and fields[1].startswith("hold"):
                    names.add(fields[1])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return names


def figure(value):
    return f"{value:.1f}" if abs(value) >= 0.05 else "0.0"


def table(out, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out.append(rule)
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="tables of hold buffers and scan hops")
    parser.add_argument("--dir", required=True, help="folder of hold_buffers.tsv and scan_hops.tsv")
    parser.add_argument("--flow", required=True, help="layout folder with the stage DEFs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    buffers_path = f"{arguments.dir}/hold_buffers.tsv"
    hops_path = f"{arguments.dir}/scan_hops.tsv"
    buffers = read_table(buffers_path, ["buffer", "cell", "ends_at", "end_pin", "depth", "start", "end",
                                        "launch", "capture", "slack_ps", "skew_ps"])
    hops = read_table(hops_path, ["sink", "pin", "source", "hold_buffers", "other_cells", "distance_um",
                                  "same_leaf", "launch", "capture", "skew_fast_ps", "skew_slow_ps", "slack_ps"])
    stage_names = [(hold_names(f"{arguments.flow}/{stage}.def"), label) for stage, label in STAGES]

    def stage_of(name):
        for names, label in stage_names:
            if name in names:
                return label
        return "ECO"

    # ------------------------------------------------------------ buffers by end and stage
    labels = [label for _, label in STAGES] + ["ECO"]
    by_kind = defaultdict(Counter)
    for row in buffers:
        if row["ends_at"] not in KINDS:
            fail(f"{buffers_path}: {row['buffer']} ends at an unknown kind '{row['ends_at']}'")
        by_kind[row["ends_at"]][stage_of(row["buffer"])] += 1
    out = [f"{len(buffers)} hold buffers.", ""]
    rows = []
    for kind in KINDS:
        counts = by_kind[kind]
        rows.append([KIND_NAMES[kind]] + [counts[label] for label in labels] + [sum(counts.values())])
    rows.append(["all"] + [sum(by_kind[kind][label] for kind in KINDS) for label in labels] + [len(buffers)])
    table(out, ["first cell past the buffers"] + labels + ["all"], rows)

    # ------------------------------------------------------------ buffers by cell
    cells = Counter(row["cell"] for row in buffers)
    table(out, ["cell", "hold buffers"], [[cell, count] for cell, count in sorted(cells.items())])

    # ------------------------------------------------------------ buffers by branch pair
    pairs = Counter((row["launch"], row["capture"]) for row in buffers)
    rows = [[launch, capture, count] for (launch, capture), count in pairs.most_common()]
    table(out, ["launch branch", "capture branch", "hold buffers"], rows)

    # ------------------------------------------------------------ scan hops
    groups = defaultdict(list)
    for row in hops:
        if row["source"].startswith("scan_in") or row["launch"] == "-":
            groups["from a scan input port"].append(row)
            continue
        padded = int(row["hold_buffers"]) > 0
        shared = row["same_leaf"] == "1"
        groups[("same leaf net" if shared else "different leaf nets") + (", padded" if padded else ", bare")].append(row)
    rows = []
    for name in ["same leaf net, bare", "same leaf net, padded", "different leaf nets, bare",
                 "different leaf nets, padded", "from a scan input port"]:
        members = groups.get(name, [])
        if not members:
            rows.append([name, 0, "-", "-", "-", "-", 0])
            continue
        timed = [row for row in members if row["skew_fast_ps"] != "-"]
        skews = [number(row, "skew_fast_ps", hops_path) for row in timed]
        distances = [number(row, "distance_um", hops_path) for row in timed]
        later = sum(1 for skew in skews if skew > 0)
        rows.append([name, len(members),
                     figure(statistics.median(skews)) if skews else "-",
                     figure(max(skews)) if skews else "-",
                     f"{later}",
                     figure(statistics.median(distances)) if distances else "-",
                     sum(int(row["hold_buffers"]) for row in members)])
    table(out, ["scan hops", "count", "median skew ps", "largest skew ps", "capture later", "median distance um",
                "hold buffers"], rows)

    with open(arguments.out, "w") as file:
        file.write("\n".join(out))
    print(f"{TOOL}: {len(buffers)} hold buffers and {len(hops)} scan hops in {arguments.out}")


if __name__ == "__main__":
    main()
