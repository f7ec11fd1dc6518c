#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# soc_feed_points.py : SoC M8 feed points on the M7 supply pins
# ---------------------------------------------------------------------------

import argparse
import os
import sys

TOOL = "soc-feed-points"
NETS = ("VDD", "VSS")
PIN_LAYER = "M7"


def fail(message):
    print(f"{TOOL}: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------- DEF
WIRE_STARTS = ("ROUTED", "FIXED", "COVER")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


def wires(words, net, path):
    """Layer, width and corner points of each routed wire of one special net's statement."""
    found = []
    index = 0
    while index < len(words):
        word = words[index]
        starts = word == "NEW" or (word == "+" and words[index + 1] in WIRE_STARTS)
        if not starts:
            if word == "+" and words[index + 1] in ("RECT", "POLYGON") and words[index + 2] == PIN_LAYER:
                fail(f"{path}: {net} has an {PIN_LAYER} {words[index + 1].lower()}, which is not read")
            index += 1
            continue
        index += 1 if word == "NEW" else 2
        layer, width = words[index], int(words[index + 1])
        index += 2
        points = []
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "+":
                if words[index + 1] not in WIRE_OPTIONS:
                    break
                index += 3
            elif word == "(":
                x, y = words[index + 1], words[index + 2]
                if words[index + 3] != ")" or (not points and "*" in (x, y)):
                    fail(f"{path}: {net} has an unread point in a {layer} wire")
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index += 4
            else:
                index += 1  # a via, which stands at the last point
        found.append((layer, width, points))
    return found


def read_def(path):
    """Database units, die box and the vertical M7 straps of VDD and VSS as (x, bottom, top, width)."""
    units = None
    die = None
    straps = {net: [] for net in NETS}
    section = False
    ended = False
    statement = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(corners) != 4:
                        fail(f"{path}:{line_number}: DIEAREA is not one rectangle")
                    die = tuple(corners)
                elif words[0] == "SPECIALNETS":
                    section = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                ended = statement is None
                break

            # one net's statement runs from its '-' to its ';'
            if words[0] == "-":
                statement = []
            elif statement is None:
                fail(f"{path}:{line_number}: unread line in SPECIALNETS")
            statement.extend(words)
            if words[-1] != ";":
                continue
            net = statement[1] if len(statement) > 1 else None
            if net in NETS:
                for layer, width, points in wires(statement, net, path):
                    if layer != PIN_LAYER:
                        continue
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        if x0 != x1:
                            fail(f"{path}: {net} has an {PIN_LAYER} wire that is not vertical")
                        straps[net].append((x0, min(y0, y1), max(y0, y1), width))
            statement = None
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not ended:
        fail(f"{path} has no whole SPECIALNETS section")
    for net in NETS:
        if not straps[net]:
            fail(f"{path} holds no {PIN_LAYER} straps of {net}")
    return units, die, straps


# ---------------------------------------------------------------- crossings


# A crossing counts only where the M8 strap's whole width lies on the M7 strap. A strap that
# clips the end of an M7 strap leaves too little overlap for a V7 array, so it feeds nothing.
def crossings(straps, centres, width):
    """Centre of each whole crossing of a horizontal strap with a vertical one, in database units."""
    points = []
    for centre in centres:
        for x, bottom, top, _ in straps:
            if bottom <= centre - width / 2 and centre + width / 2 <= top:
                points.append((x, centre))
    return sorted(points, key=lambda point: (point[1], point[0]))


def strap_centres(first, pitch, south, north):
    centres = []
    centre = south + first
    while centre < north:
        centres.append(centre)
        centre += pitch
    return centres


# ---------------------------------------------------------------- output


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_text(arguments, units, die, straps, sources, gap):
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    name = arguments.name or os.path.basename(arguments.out or arguments.check)
    lines = [
        "# ===========================================================================",
        f"# {name} : feed points of the assumed SoC grid",
        "# ===========================================================================",
        "",
        f"# Generated by scripts/soc_feed_points.py (make soc-feed-points) from {arguments.def_file}.",
        f"# Die {number(width)} x {number(height)} um, "
        + ", ".join(f"{len(straps[net])} {net}" for net in NETS) + f" {PIN_LAYER} straps.",
        f"# Assumed SoC grid on M8: horizontal straps {number(arguments.width)} um wide, those of one net "
        f"{number(arguments.pitch)} um apart,",
    ]
    if arguments.vss_offset is None:
        lines.append(f"# the first VDD strap centred {number(arguments.offset)} um above the die's south edge and the VSS "
                     "straps midway between them.")
    else:
        # A net's last crossing lies at most one pitch and half a strap width, less one database unit,
        # below the north end of its M7 straps. The banner calls the phases worst only at that depth.
        most = round((arguments.pitch + arguments.width / 2) * units) - 1
        worst = all(gap[net] == most for net in NETS)
        lines += [
            f"# the first VDD strap centred {number(arguments.offset)} um and the first VSS strap centred "
            f"{number(arguments.vss_offset)} um above the die's south edge.",
            f"# The last VDD crossing lies {gap['VDD'] / units:.3f} um and the last VSS crossing {gap['VSS'] / units:.3f} um "
            f"below the north end of the {PIN_LAYER} straps,",
            "# the most that the pitch allows, so each net stands at its own worst phase." if worst
            else "# so each net stands at a phase of its own.",
            "# The static drop of one net depends only on its own feed points, so the two nets' straps",
            "# need not belong to one physical grid.",
        ]
    lines += [
        "# A V7 array fills each crossing of an M8 strap with an M7 strap of the same net, and the",
        "# net is fed at the crossing's centre on M7. A strap that clips the end of an M7 strap feeds nothing.",
        "",
        "[power]",
    ]
    for net in NETS:
        entries = [f'["{PIN_LAYER}", {x / units:.3f}, {y / units:.3f}]' for x, y in sources[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="sign-off feed points where an assumed SoC M8 grid crosses the M7 pins")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--width", type=float, required=True, help="M8 strap width in um")
    parser.add_argument("--pitch", type=float, required=True, help="M8 pitch of one net in um")
    parser.add_argument("--offset", type=float, required=True, help="centre of the first VDD strap above the south edge in um")
    parser.add_argument("--vss-offset", type=float,
                        help="centre of the first VSS strap above the south edge in um, by default midway between VDD straps")
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", help="include file to write")
    output.add_argument("--check", help="include file that must match what would be written")
    parser.add_argument("--name", help="file name in the banner, by default that of --out or --check")
    arguments = parser.parse_args()

    if arguments.width <= 0 or arguments.pitch / 2 <= arguments.width:
        fail(f"M8 straps {arguments.width} um wide and {arguments.pitch} um apart within a net leave no room for the other net")
    if not 0 <= arguments.offset < arguments.pitch:
        fail(f"offset {arguments.offset} um lies outside the first pitch of {arguments.pitch} um")
    if arguments.vss_offset is not None and not 0 <= arguments.vss_offset < arguments.pitch:
        fail(f"VSS offset {arguments.vss_offset} um lies outside the first pitch of {arguments.pitch} um")

    units, die, straps = read_def(arguments.def_file)
    width = arguments.width * units
    pitch = arguments.pitch * units
    first = {"VDD": arguments.offset * units, "VSS": (arguments.offset + arguments.pitch / 2) % arguments.pitch * units}
    if arguments.vss_offset is not None:
        first["VSS"] = arguments.vss_offset * units
    sources = {}
    for net in NETS:
        centres = strap_centres(first[net], pitch, die[1], die[3])
        sources[net] = crossings(straps[net], centres, width)
        if not sources[net]:
            fail(f"the assumed M8 grid crosses no {PIN_LAYER} strap of {net}")
    gap = {net: round(max(top for _, _, top, _ in straps[net]) - sources[net][-1][1]) for net in NETS}
    text = write_text(arguments, units, die, straps, sources, gap)

    if arguments.check:
        try:
            with open(arguments.check) as handle:
                committed = handle.read()
        except OSError as error:
            fail(f"cannot read {arguments.check}: {error}")
        if committed != text:
            for line, (old, new) in enumerate(zip(committed.splitlines() + [""], text.splitlines() + [""]), 1):
                if old != new:
                    break
            print(f"  committed: {old}")
            print(f"  generated: {new}")
            fail(f"{arguments.check} differs from the generated file at line {line}")
        print(f"{TOOL}: PASS, {arguments.check} matches {arguments.def_file}")
        return 0

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{TOOL}: {arguments.out}, " + ", ".join(f"{len(sources[net])} {net}" for net in NETS) + " feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
