#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# revision_cells.py : metal revision tie-cell pairs in the layout
# ---------------------------------------------------------------------------

import argparse
import re
import sys

from spare_cells import Unreadable, box, read_def, read_lefs, read_settings, setting, tcl_match

TOOL = "revision-cells"
BITS = 4
LEVELS = ("low", "high")
ABUT = 1e-6


def measure(arguments):
    pattern = tcl_match(setting(read_settings(arguments.config), "revision_cells"))
    cells = read_lefs(arguments.lef)
    components, pin_net, nets = read_def(arguments.def_file)

    found = {}
    for name, component in components.items():
        match = re.search(r"u_bit(\d+)_(low|high)$", name)
        if pattern.match(name) and match:
            if component[0] not in cells:
                raise Unreadable(f"{name} is a {component[0]}, which no LEF holds")
            found[(int(match.group(1)), match.group(2))] = name

    misses = []
    lines = [f"{TOOL}: {arguments.def_file}",
             "  bit  low cell                  high cell                 drives  loads  net"]
    boxes = {}
    revision = 0
    for bit in range(BITS):
        places = {}
        drivers = []
        bit_net = "-"
        loads = 0
        for level in LEVELS:
            name = found.get((bit, level))
            if name is None:
                misses.append(f"bit {bit} {level} cell is missing")
                places[level] = "missing"
                continue
            master, status, x, y, orientation = components[name]
            if status in (None, "UNPLACED"):
                misses.append(f"bit {bit} {level} cell {name} is not placed")
                places[level] = "unplaced"
                continue
            places[level] = f"{status} {x:.3f} {y:.3f}"
            if status != "FIXED":
                misses.append(f"bit {bit} {level} cell {name} is {status}, not fixed")
            boxes[(bit, level)] = box(components[name], cells)
            for pin in cells[master]["outputs"]:
                net = pin_net.get((name, pin))
                readers = len(nets.get(net, [])) - 1 if net else 0
                if readers > 0:
                    drivers.append(level)
                    bit_net = net
                    loads = readers
        if len(drivers) != 1:
            misses.append(f"bit {bit} has {len(drivers)} cells with loads, one expected")
        elif drivers[0] == "high":
            revision |= 1 << bit
        pair = [boxes.get((bit, level)) for level in LEVELS]
        if all(pair):
            low, high = pair
            beside = abs(low[1] - high[1]) < ABUT and (abs(low[2] - high[0]) < ABUT or abs(high[2] - low[0]) < ABUT)
            if not beside:
                misses.append(f"bit {bit} low and high cells are not side by side")
        lines.append(f"  {bit:<4d} {places['low']:<25s} {places['high']:<25s} "
                     f"{drivers[0] if len(drivers) == 1 else '-':<7s} {loads:5d}  {bit_net}")

    if len(boxes) == 2 * BITS:
        row = sorted(boxes.values())
        joined = all(abs(left[2] - right[0]) < ABUT and abs(left[1] - right[1]) < ABUT
                     for left, right in zip(row, row[1:]))
        if not joined:
            misses.append("the eight cells do not stand in one unbroken row")
        lines.append(f"  row from {row[0][0]:.3f} to {row[-1][2]:.3f} um at y {row[0][1]:.3f} um")

    lines += ["MISS  " + text for text in misses]
    if misses:
        lines.append(f"{TOOL}: FAIL, {len(misses)} misses")
    else:
        lines.append(f"{TOOL}: PASS, metal revision {revision}, eight cells fixed in pairs side by side")
    return lines, not misses


def main():
    parser = argparse.ArgumentParser(description="Metal revision tie cells of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--config", nargs="+", required=True, help="the level's layout settings")
    arguments = parser.parse_args()

    try:
        lines, passed = measure(arguments)
    except Unreadable as error:
        print(f"{TOOL}: FAIL, {error}")
        return 2
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
