#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_compare.py : clock arrivals of a changed block against its release
# ---------------------------------------------------------------------------
"""Compares the clock arrival tables of a block after a change with those of
the released block, sink by sink, and fails where a sink is missing, added or
arrives more than the tolerance earlier or later."""

import argparse
import sys


def fail(message):
    print(f"clock-compare: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    """Early and late arrival of every clock sink, and the table's corner. The table of clock
    gates that follows the sinks is not read."""
    sinks = {}
    corner = None
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# corner "):
                corner = line.split()[2]
                continue
            if line.startswith("#") or not line:
                continue
            columns = line.split("\t")
            if header is not None and columns[0] == "gate":
                break
            if header is None:
                header = columns
                if "pin" not in header or "early_ps" not in header or "late_ps" not in header:
                    fail(f"{path}:{number}: no pin, early_ps and late_ps columns")
                continue
            if len(columns) != len(header):
                fail(f"{path}:{number}: bad row")
            row = dict(zip(header, columns))
            try:
                sinks[row["pin"]] = (float(row["early_ps"]), float(row["late_ps"]))
            except ValueError:
                fail(f"{path}:{number}: bad row")
    if not sinks:
        fail(f"{path} holds no sinks")
    if corner is None:
        fail(f"{path} names no corner")
    return corner, sinks


def main():
    parser = argparse.ArgumentParser(description="clock arrivals of a changed block against its release")
    parser.add_argument("--released", action="append", required=True, help="released table (repeat, one a corner)")
    parser.add_argument("--changed", action="append", required=True, help="changed table, in the same order")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()
    if len(args.released) != len(args.changed):
        fail("the released and changed tables are not paired")

    status = 0
    for released_path, changed_path in zip(args.released, args.changed):
        corner, released = read_table(released_path)
        changed_corner, changed = read_table(changed_path)
        if corner != changed_corner:
            fail(f"{changed_path} is at {changed_corner}, {released_path} at {corner}")
        missing = sorted(set(released) - set(changed))
        added = sorted(set(changed) - set(released))
        worst = (0.0, "")
        misses = 0
        for pin in sorted(set(released) & set(changed)):
            for index, edge in enumerate(("early", "late")):
                difference = changed[pin][index] - released[pin][index]
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{pin} ({edge})")
                if abs(difference) > args.tolerance:
                    misses += 1
                    if misses <= 5:
                        print(f"MISS  {corner}: {pin} {edge} {released[pin][index]:.2f} -> "
                              f"{changed[pin][index]:.2f} ps")
        print(f"  {corner}: {len(changed)} sinks, {len(missing)} missing, {len(added)} added, "
              f"largest difference {worst[0]:+.2f} ps at {worst[1] or 'none'}, {misses} over {args.tolerance} ps")
        for pin in missing[:5]:
            print(f"MISS  {corner}: {pin} is missing")
        for pin in added[:5]:
            print(f"MISS  {corner}: {pin} is added")
        if missing or added or misses:
            status = 1
    if status:
        print("clock-compare: FAIL, sinks differ from the released block")
    else:
        print(f"clock-compare: PASS, every sink within {args.tolerance} ps")
    sys.exit(status)


if __name__ == "__main__":
    main()
