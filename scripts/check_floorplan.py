#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# Banks of the north row stand R0 and MY, those of the south row MX and R180, by row bank parity.
BANK_ORIENTATION = {(0, 0): "R0", (0, 1): "MY", (1, 0): "MX", (1, 1): "R180"}

# The fakeram's pins lie on its west edge at R0 and MX, and on its east edge when mirrored in x.
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

# Placement repair may put buffers and inverter pairs on a chain.
REPEATERS = re.compile(r"^(BUF|HB|INV)")
CLOCK_PASS = {"GCLK": "CLK", "Y": "A"}

# ---------------------------------------------------------------- inputs


def read_config(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """Statements of each DEF section, as lists of words, without the closing semicolon."""
    found = defaultdict(list)
    header = {}
    current = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;", stripped)
                if match:
                    current = match.group(1)
                    continue
                head = stripped.split()
                if head and head[0] in ("DIEAREA", "UNITS", "ROW"):
                    header.setdefault(head[0], []).append(head)
                continue
            if stripped == "END " + current:
                current = None
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                found[current].append(words[:-1])
                words = []
    return header, found


class Design:
    def __init__(self, path, sizes):
        header, found = sections(path)
        self.dbu = int(header["UNITS"][0][3])
        die = header["DIEAREA"][0]
        self.die = [int(die[2]) / self.dbu, int(die[3]) / self.dbu, int(die[6]) / self.dbu, int(die[7]) / self.dbu]
        rows = header["ROW"]
        self.core = [
            min(int(row[3]) for row in rows) / self.dbu,
            min(int(row[4]) for row in rows) / self.dbu,
            max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows) / self.dbu,
            max(int(row[4]) for row in rows) / self.dbu + row_height(rows, self.dbu),
        ]
        self.sizes = sizes
        self.components = {}
        for words in found["COMPONENTS"]:
            name, master = words[1], words[2]
            place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not place:
                self.components[name] = (master, None, None, None)
                continue
            at = place[0]
            x, y = int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu
            self.components[name] = (master, x, y, DEF_ORIENTATION[words[at + 5]])
        self.pins = {}
        for words in found["PINS"]:
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if place:
                at = place[0]
                self.pins[name] = (layer, int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu)
        self.nets = {}
        self.net_of = {}
        for words in found["NETS"]:
            name = words[1]
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                self.net_of[(words[index + 1], words[index + 2])] = name
                index += 4
            self.nets[name] = members
        self.supply_layers = set()
        for words in found["SPECIALNETS"]:
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    self.supply_layers.add(words[index + 1])
        self.blockages = []
        for words in found["BLOCKAGES"]:
            if "PLACEMENT" in words and "RECT" in words:
                at = words.index("RECT")
                box = [int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7])]
                density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 0.0
                self.blockages.append(([value / self.dbu for value in box], density))

    def box(self, name):
        master, x, y, orientation = self.components[name]
        width, height = self.sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return [x, y, x + width, y + height]

    def area(self, name):
        width, height = self.sizes[self.components[name][0]]
        return width * height


def row_height(rows, dbu):
    heights = sorted({int(row[4]) for row in rows})
    return (heights[1] - heights[0]) / dbu if len(heights) > 1 else 0.27


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


# ---------------------------------------------------------------- checks


class Report:
    def __init__(self):
        self.misses = []
        self.passes = []

    def check(self, ok, text):
        (self.passes if ok else self.misses).append(text)


def check_utilization(report, floorplan, placed, settings):
    target = float(settings["core_utilization"])
    aspect = float(settings["core_aspect"])
    core = floorplan.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(floorplan.area(name) for name in floorplan.components)
    share = used / core_area
    report.check(abs(share - target) <= 0.01, f"starting utilization {100 * share:.1f}% against {100 * target:.0f}%")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report.check(abs(ratio - aspect) <= 0.01, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {ratio:.3f} against {aspect}")
    placed_share = sum(placed.area(name) for name in placed.components) / core_area
    report.check(placed_share - share <= 0.10, f"placed utilization {100 * placed_share:.1f}%, {100 * (placed_share - share):.1f} points over the start")
    report.check(placed.core == floorplan.core, "placement keeps the floorplan's core")


def check_macros(report, design, settings):
    bank_master = settings["bank_master"]
    tag_master = settings["tag_master"]
    channel = float(settings["bank_channel"])
    banks = {}
    others = {}
    for name, (master, x, y, orientation) in design.components.items():
        match = re.search(r"u_bank_r(\d)_c(\d)", name)
        if master == bank_master and match:
            banks[(int(match.group(1)), int(match.group(2)))] = name
        elif master in (bank_master, tag_master):
            others[name] = master
    report.check(len(banks) == 16, f"{len(banks)} of 16 banks found")
    if len(banks) != 16:
        return

    for (row, column), name in sorted(banks.items()):
        orientation = design.components[name][3]
        wanted = BANK_ORIENTATION[(column, row % 2)]
        report.check(orientation == wanted, f"bank r{row} c{column} stands {orientation}, planned {wanted}")

    north = [design.box(banks[(row, 0)]) for row in range(8)]
    south = [design.box(banks[(row, 1)]) for row in range(8)]
    report.check(len({round(box[1], 3) for box in north}) == 1 and len({round(box[1], 3) for box in south}) == 1,
                 "each bank row stands on one line")
    band = north[0][1] - south[0][3]
    report.check(band > 0, f"select band of {band:.1f} um between the north and south rows")
    for boxes, label in ((north, "north"), (south, "south")):
        for pair in range(4):
            left, right = boxes[2 * pair], boxes[2 * pair + 1]
            report.check(abs(right[0] - left[2]) < 0.01, f"{label} pair {pair} stands back to back")
            if pair < 3:
                gap = boxes[2 * pair + 2][0] - right[2]
                report.check(abs(gap - channel) <= 0.5, f"{label} channel after pair {pair} is {gap:.2f} um")
        report.check(design.core[2] - boxes[7][2] >= channel - 0.5, f"{label} row leaves a channel at the east edge")

    macros = [name for name, (master, x, y, orientation) in design.components.items()
              if x is not None and master in (bank_master, tag_master)]
    for name in macros:
        edge = PIN_EDGE.get(design.components[name][3])
        box = design.box(name)
        probe = [box[0] - 1.0, box[1], box[0], box[3]] if edge == "west" else [box[2], box[1], box[2] + 1.0, box[3]]
        blocked = [other for other in macros if other != name and overlap(probe, design.box(other)) > 0]
        report.check(edge is not None and not blocked, f"pin edge of {name} faces open rows")

    top_of_banks = max(box[3] for box in north)
    for name, master in sorted(others.items()):
        box = design.box(name)
        report.check(box[1] >= top_of_banks, f"{name} stands in the north strip")


def check_keepouts(report, design, settings):
    halo = float(settings["macro_halo"])
    limit = float(settings["channel_density"])
    macros = []
    cells = []
    for name, (master, x, y, orientation) in design.components.items():
        if x is None:
            continue
        if master in (settings["bank_master"], settings["tag_master"]):
            macros.append(design.box(name))
        elif not master.startswith("TAPCELL"):
            cells.append((name, design.box(name)))
    intruders = []
    for box in macros:
        zone = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        intruders.extend(name for name, cell in cells if overlap(zone, cell) > 1e-6)
    report.check(not intruders, f"{len(intruders)} cells inside the {halo} um macro halos")
    channels = [(box, density) for box, density in design.blockages if density > 0]
    report.check(len(channels) == 9, f"{len(channels)} of 9 channel keep-outs")
    for box, density in channels:
        area = (box[2] - box[0]) * (box[3] - box[1])
        filled = sum(overlap(box, cell) for name, cell in cells) / area
        report.check(density <= limit and filled <= limit / 100 + 0.05,
                     f"channel at x {box[0]:.1f} y {box[1]:.1f} is {100 * filled:.0f}% full under a {density:.0f}% keep-out")


def check_pins(report, design):
    x0, y0, x1, y1 = design.die
    middle = (x0 + x1) / 2
    misses = []
    for name, (layer, x, y) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if name.startswith("rd_axi_"):
            ok = abs(y - y1) < 1.0 and x <= middle
        elif name.startswith("wr_axi_"):
            ok = abs(y - y1) < 1.0 and x >= middle
        else:
            ok = abs(x - x0) < 1.0
        if not ok:
            misses.append(name)
    report.check(not misses, f"{len(misses)} pins off their edge {misses[:5]}")
    layer, x, y = design.pins["clk"]
    report.check(abs(y - (y0 + y1) / 2) <= 0.05 * (y1 - y0), f"clk enters the west edge at {y:.1f} um of {y1 - y0:.1f}")


def check_layers(report, design, settings):
    top = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    report.check(top <= 7, f"signals routed up to M{top}")
    high = sorted(layer for layer in design.supply_layers if layer.startswith("M") and int(layer[1:]) > 7)
    report.check(not high, f"supply wires on {high or 'no layer'} above M7")
    pins = sorted({layer for layer, x, y in design.pins.values() if layer and int(layer.lstrip("M")) > 7})
    report.check(not pins, f"pins on {pins or 'no layer'} above M7")
    report.check("M7" in design.supply_layers, "supply straps on M7")


def clock_of(design, name):
    net = design.net_of.get((name, "CLK"))
    for _ in range(16):
        if net is None:
            return None
        members = design.nets[net]
        ports = [pin for component, pin in members if component == "PIN"]
        if ports:
            return ports[0]
        step = None
        for component, pin in members:
            if component != "PIN" and pin in CLOCK_PASS:
                step = design.net_of.get((component, CLOCK_PASS[pin]))
        net = step
    return None


def successors(design, net, depth=0):
    found = []
    for component, pin in design.nets.get(net, []):
        if component == "PIN" and pin.startswith("scan_out"):
            found.append(("PIN", pin))
        elif pin == "SI" or (pin == "D" and design.components[component][0].startswith("DLL")):
            found.append((component, pin))
        elif pin == "A" and REPEATERS.match(design.components[component][0]) and depth < 8:
            found.extend(successors(design, design.net_of.get((component, "Y")), depth + 1))
    return found


def check_chains(report, design, settings):
    count = int(settings["scan_chains"])
    flops = {name for name, (master, x, y, orientation) in design.components.items() if master.startswith("SDFH")}
    seen = set()
    lengths = []
    for chain in range(count):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        domain = None
        pending_latch = False
        ended = None
        for _ in range(len(flops) + count + 2):
            following = successors(design, net)
            if len(following) != 1:
                report.check(False, f"chain {chain} forks or breaks after {length} flops")
                break
            component, pin = following[0]
            if component == "PIN":
                ended = pin
                break
            master = design.components[component][0]
            if master.startswith("DLL"):
                pending_latch = True
                net = design.net_of.get((component, "Q"))
                continue
            clock = clock_of(design, component)
            if domain is not None and clock != domain and not pending_latch:
                report.check(False, f"chain {chain} passes from {domain} to {clock} without a lockup latch")
            domain = clock
            pending_latch = False
            if component in seen:
                report.check(False, f"{component} stands in two chains")
            seen.add(component)
            length += 1
            net = design.net_of.get((component, "QN"))
        report.check(ended == f"scan_out[{chain}]", f"chain {chain} runs from scan_in[{chain}] to {ended}")
        lengths.append(length)
    report.check(seen == flops, f"{len(seen)} of {len(flops)} scan flops on the chains")
    report.check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True, nargs="+")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    sizes = read_sizes(arguments.lefs)
    floorplan = Design(arguments.floorplan, sizes)
    placed = Design(arguments.placed, sizes)

    report = Report()
    check_utilization(report, floorplan, placed, settings)
    check_macros(report, placed, settings)
    check_keepouts(report, placed, settings)
    check_pins(report, placed)
    check_layers(report, placed, settings)
    check_chains(report, placed, settings)

    if arguments.verbose:
        for text in report.passes:
            print("pass  " + text)
    for text in report.misses:
        print("MISS  " + text)
    print(f"floorplan: {len(report.passes)} passed, {len(report.misses)} failed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
