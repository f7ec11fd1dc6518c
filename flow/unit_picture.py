#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_picture.py : routed layout picture with cells coloured by unit
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import math
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import numpy

TOOL = "unit-picture"

# ---------------------------------------------------------------- classes
# Legend order, label and colour
CLASSES = [
    ("imu_ingress",          "IMU ingress",          "#f032e6"),
    ("roll_estimator",       "roll estimator",       "#911eb4"),
    ("coordinate_generator", "coordinate generator", "#4363d8"),
    ("tile_prefetcher",      "tile prefetcher",      "#3cb44b"),
    ("tile_cache",           "tile cache",           "#e6194b"),
    ("bilinear_lane",        "bilinear lanes",       "#f58231"),
    ("output_packer",        "output packer",        "#42d4f4"),
    ("config_registers",     "config registers",     "#ffe119"),
    ("register_ring",        "register ring",        "#9a6324"),
    ("top",                  "pass controller, top", "#000075"),
    ("clock",                "clock tree",           "#000000"),
    ("added",                "added in layout",      "#a0a0a0"),
    ("spare",                "spare cells",          "#00ff00"),
]

# The netlist is flat, and every instance keeps its RTL path up to the first dot as a prefix. A
# derivative that wraps the block puts its own prefix (--prefix) before that path.
PREFIXES = {
    "u_imu_ingress":          "imu_ingress",
    "u_roll_estimator":       "roll_estimator",
    "u_coordinate_generator": "coordinate_generator",
    "u_tile_prefetcher":      "tile_prefetcher",
    "u_tile_cache":           "tile_cache",
    "u_output_packer":        "output_packer",
    "u_config_registers":     "config_registers",
    "u_register_ring":        "register_ring",
    "u_pass_controller":      "top",
    "u_clk_reset":            "top",
    "u_ring_reset":           "top",
    "u_front_gate":           "clock",
    "u_cache_gate":           "clock",
    "u_packer_gate":          "clock",
}
LANE     = re.compile(r"^g_lane\[\d+\]$")
TOP_GLUE = re.compile(r"^_\d+_(_\d+)?$")

# Names that the layout flow gives to the cells that it adds
ADDED = re.compile(r"^((hold|rebuffer|remap|split|input|output|load_slew)\d+|scan_lockup_\d+"
                   r"|macro_clock_\d+|ring_clk_delay_\d+|clkbuf_\S+|clkload\d+)$")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|macro_clock_|ring_clk_delay_)")

# Spare cell groups, which the spare stage names by group
SPARE = re.compile(r"^spare_g\d+_")

NOT_DRAWN = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
ROUTING   = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# ---------------------------------------------------------------- picture settings
# A pixel spans about one and a half rows, and the cells fill about half of each, so their share
# of a pixel is raised to show a unit as a solid region. Wires are drawn only where cells leave room.
MARGIN          = 8
CORE_BACKGROUND = (246, 246, 246)
MACRO_TINT      = 0.30
CELL_GAIN       = 2.4
WIRE_FULL       = 0.45
WIRE_SHADE      = 0.45
OUTLINE         = (40, 40, 40)
TEXT            = (20, 20, 20)
LEGEND_TEXT     = 12
LEGEND_ROW      = 17
LEGEND_COLUMNS  = 3
MARK            = 2
MARK_COLOUR     = (255, 255, 255)


def fail(message):
    print(f"{TOOL}: FAIL, {message}")
    sys.exit(2)


def colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


# ---------------------------------------------------------------- LEF


def read_lefs(paths):
    """Cell sizes, classes and output pins, and the default width of every routing layer."""
    masters = {}
    widths = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        layer = macro = pin = None
        routing = properties = False
        with handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif macro is None and key == "LAYER" and len(words) == 2:
                    layer, routing = words[1], False
                elif layer and key == "TYPE":
                    routing = words[1] == "ROUTING"
                elif layer and routing and key == "WIDTH" and len(words) == 2 and layer not in widths:
                    widths[layer] = float(words[1])
                elif layer and words == ["END", layer]:
                    layer = None
                elif key == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "outputs": set()}
                elif macro and key == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and key == "SIZE" and len(words) >= 4:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and key == "PIN" and len(words) == 2:
                    pin = words[1]
                elif pin and key == "DIRECTION" and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif pin and words == ["END", pin]:
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    if not masters:
        fail("no LEF macro read")
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            fail(f"LEF macro {name} has no CLASS or SIZE")
    if not widths:
        fail("no routing layer read, the technology LEF is missing")
    return masters, widths


# ---------------------------------------------------------------- DEF


class Design:
    """Placed cells, macros, the nets of added cells and the signal wires of one DEF."""

    def __init__(self, path, masters, widths, prefix=""):
        self.masters = masters
        self.prefix = prefix
        self.widths = widths
        self.half = {}
        self.dbu = None
        self.die = None
        self.cells = {}
        self.macros = []
        self.kind = {}
        self.wires = []
        self.driven = defaultdict(list)
        self.sinks = []
        self.clock_nets = set()
        self.declared_nets = None
        self.net_count = 0
        self.connections = []
        self.use = "SIGNAL"
        self.routed = False
        self.read(path)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        section = None
        statement = []
        declared = None
        read_components = 0
        lines = 0
        with handle:
            for lines, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        points = [int(word) for word in words if word.lstrip("-").isdigit()]
                        xs, ys = points[0::2], points[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                        section = words[0]
                        if section == "COMPONENTS":
                            declared = int(words[1])
                        else:
                            self.declared_nets = int(words[1])
                            self.classify()
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement.extend(words)
                    if statement[-1] == ";":
                        self.component(statement)
                        read_components += 1
                        statement = []
                elif section == "NETS":
                    try:
                        self.net_line(words)
                    except (ValueError, IndexError, TypeError):
                        fail(f"{path} line {lines}: unreadable net statement '{line.strip()[:80]}'")
        if lines == 0:
            fail(f"{path} is empty")
        if self.dbu is None or self.die is None:
            fail(f"{path} has no UNITS or DIEAREA")
        if declared is None:
            fail(f"{path} has no COMPONENTS section")
        if read_components != declared:
            fail(f"{path} declares {declared} components, {read_components} read")
        if not self.cells:
            fail(f"{path} places no standard cell")
        if self.declared_nets is None or self.net_count != self.declared_nets:
            fail(f"{path} declares {self.declared_nets} nets, {self.net_count} read")
        if not self.wires:
            fail(f"{path} carries no routed signal wire")

    def component(self, words):
        if len(words) < 4 or words[0] != "-":
            fail(f"unreadable component '{' '.join(words)}'")
        name, master = words[1], words[2]
        if master not in self.masters:
            fail(f"{name} is a {master}, which no LEF holds")
        try:
            index = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        except (StopIteration, ValueError, IndexError):
            fail(f"{name} has no readable placement")
        entry = self.masters[master]
        if entry["class"].startswith(NOT_DRAWN):
            return
        width, height = (round(size * self.dbu) for size in entry["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if entry["class"].startswith("BLOCK"):
            self.macros.append((name, master, box))
        else:
            self.cells[name] = (master, box)

    def classify(self):
        """Unit of every cell named by the RTL, 'added' for the layout's own, None where unknown."""
        self.kind = {name: unit_of(name, self.prefix) for name in self.cells}
        self.kind.update((name, unit_of(name, self.prefix)) for name, _, _ in self.macros)

    # ---------------------------------------------------------------- nets
    def net_line(self, words):
        if words[0] == "-":
            self.connections = []
            self.use = "SIGNAL"
            self.routed = False
            start = 2
        elif words[0] == "NEW":
            self.route(words[1:])
            start = None
        else:
            start = 0
        if start is not None and not self.routed:
            index = start
            while index < len(words):
                word = words[index]
                if word == "(" and index + 2 < len(words):
                    self.connections.append((words[index + 1], words[index + 2]))
                    index += 4
                    continue
                if word == "+" and index + 1 < len(words):
                    if words[index + 1] == "USE":
                        self.use = words[index + 2]
                    elif words[index + 1] in ROUTING:
                        self.routed = True
                        self.route(words[index + 2:])
                        break
                index += 1
        if words[-1] == ";":
            self.finish_net()

    def finish_net(self):
        self.net_count += 1
        drivers = []
        for instance, pin in self.connections:
            if self.kind.get(instance) == "added" and instance in self.cells \
                    and pin in self.masters[self.cells[instance][0]]["outputs"]:
                drivers.append(instance)
        if not drivers:
            return
        net = len(self.sinks)
        self.sinks.append([instance for instance, _ in self.connections
                           if instance != "PIN" and instance not in drivers])
        if self.use == "CLOCK":
            self.clock_nets.add(net)
        for driver in drivers:
            self.driven[driver].append(net)

    def route(self, words):
        """Boxes of one routed statement: a layer, then points, patches and vias."""
        if not words:
            return
        layer = words[0]
        if layer not in self.half:
            if layer not in self.widths:
                fail(f"wire on layer {layer}, which the technology LEF does not define")
            self.half[layer] = round(self.widths[layer] * self.dbu / 2)
        half = self.half[layer]
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                if last is not None and (x, y) != last:
                    self.wires.append((min(x, last[0]) - half, min(y, last[1]) - half,
                                       max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
                index = end + 1
            elif word == "RECT" and last is not None:
                left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
                self.wires.append((last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                index += 7
            elif word in ("TAPER", "VIRTUAL", ";"):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                index += 1


def rtl_path(name, prefix):
    """Name without escapes and without the derivative's prefix, None where the prefix is missing."""
    plain = name.replace("\\", "")
    return plain[len(prefix):] if plain.startswith(prefix) else None


def unit_of(name, prefix=""):
    plain = name.replace("\\", "")
    path = rtl_path(name, prefix)
    if path is not None:
        head = path.split(".")[0]
        if head in PREFIXES:
            return PREFIXES[head]
        if LANE.match(head):
            return "bilinear_lane"

    # Synthesis names the top-level glue of a flattened wrapper without the prefix.
    if TOP_GLUE.match(plain) or (path is not None and TOP_GLUE.match(path)):
        return "top"
    if ADDED.match(plain):
        return "added"
    if SPARE.match(plain):
        return "spare"
    return None


# ---------------------------------------------------------------- added cells


def attribute(design):
    """Class of each added cell: clock tree, else the unit that its output reaches, else added."""
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    found = {}

    def reach(cell):
        if cell in found:
            return found[cell]
        found[cell] = None
        nets = design.driven.get(cell, [])
        if CLOCK_NAMES.match(cell) or any(net in design.clock_nets for net in nets):
            found[cell] = "clock"
            return "clock"
        votes = Counter()
        for net in nets:
            for sink in design.sinks[net]:
                unit = design.kind.get(sink)
                if unit == "added":
                    unit = reach(sink)
                if unit not in (None, "added"):
                    votes[unit] += 1
        found[cell] = votes.most_common(1)[0][0] if votes else "added"
        return found[cell]

    classes = {}
    for name, unit in design.kind.items():
        if unit == "added" and name in design.cells:
            classes[name] = reach(name)
    return classes


# ---------------------------------------------------------------- drawing


def coverage(boxes, origin, pixel, columns, rows):
    """Share of each pixel covered by the boxes, top row first."""
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*box))
    raster = region.rasterize(db.Point(*origin), db.Vector(pixel, pixel), columns, rows)
    return numpy.array(raster, dtype=float)[::-1] / float(pixel * pixel)


FONT = db.TextGenerator.default_generator()


def draw_text(canvas, text, left, top, size, ink=TEXT, bold=0.0):
    """Text in KLayout's stroke font, size being the height of its glyph cell in pixels."""
    magnification = size / FONT.dheight()
    region = FONT.text(text.upper(), 0.001, magnification)
    if bold:
        region = region.sized(round(bold * 1000))
    columns = math.ceil(len(text) * FONT.dwidth() * magnification + 2 * bold) + 2
    rows = math.ceil(size + 2 * bold) + 2
    raster = region.rasterize(db.Point(-1000 - round(bold * 1000), -1000 - round(bold * 1000)),
                              db.Vector(1000, 1000), columns, rows)
    alpha = numpy.clip(numpy.array(raster)[::-1] / 1e6, 0.0, 1.0)[..., None]
    height, width = canvas.shape[:2]
    rows = min(rows, height - top)
    columns = min(columns, width - left)
    patch = canvas[top:top + rows, left:left + columns]
    patch[:] = patch * (1 - alpha[:rows, :columns]) + numpy.array(ink) * alpha[:rows, :columns]
    return columns


def text_width(text, size):
    return len(text) * FONT.dwidth() * size / FONT.dheight()


def outline(canvas, left, top, right, bottom, ink=OUTLINE):
    canvas[top, left:right + 1] = ink
    canvas[bottom, left:right + 1] = ink
    canvas[top:bottom + 1, left] = ink
    canvas[top:bottom + 1, right] = ink


def write_png(path, canvas):
    pixels = numpy.clip(numpy.rint(canvas), 0, 255).astype(numpy.uint8)
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def macro_label(name):
    """Short label of a macro: bank row and column, tag quarter or output buffer."""
    plain = name.replace("\\", "")
    match = re.search(r"u_bank_r(\d+)_c(\d+)", plain)
    if match:
        return [f"R{match.group(1)}", f"C{match.group(2)}"]
    match = re.search(r"u_tag_q(\d+)", plain)
    if match:
        return [f"T{match.group(1)}"]
    match = re.search(r"u_outbuf_(\d+)", plain)
    if match:
        return ["OUT", match.group(1)]
    return [plain.split(".")[-2] if "." in plain else plain]


def draw(design, classes, path, width, marked=()):
    left, bottom, right, top = design.die
    pixel = math.ceil((right - left) / (width - 2 * MARGIN))
    columns = math.ceil((right - left) / pixel)
    rows = math.ceil((top - bottom) / pixel)
    origin = (left, bottom)

    legend_rows = math.ceil(len(CLASSES) / LEGEND_COLUMNS)
    height = MARGIN + rows + MARGIN + legend_rows * LEGEND_ROW + MARGIN
    canvas = numpy.full((height, width, 3), 255.0)
    die = canvas[MARGIN:MARGIN + rows, MARGIN:MARGIN + columns]
    die[:] = CORE_BACKGROUND

    def pixel_box(box):
        return (MARGIN + (box[0] - left) // pixel, MARGIN + rows - 1 - (box[3] - bottom) // pixel,
                MARGIN + (box[2] - left) // pixel, MARGIN + rows - 1 - (box[1] - bottom) // pixel)

    # macro fill, tinted by unit
    palette = {key: numpy.array(colour(hex_colour), dtype=float) for key, _, hex_colour in CLASSES}
    for name, _, box in design.macros:
        tint = palette.get(design.kind.get(name), palette["added"])
        x0, y0, x1, y1 = pixel_box(box)
        canvas[y0:y1 + 1, x0:x1 + 1] = 255 * (1 - MACRO_TINT) + tint * MACRO_TINT

    # signal wires
    wires = numpy.clip(coverage(design.wires, origin, pixel, columns, rows) / WIRE_FULL, 0.0, 1.0)
    die *= (1 - WIRE_SHADE * wires)[..., None]

    # cells by class
    groups = defaultdict(list)
    for name, (_, box) in design.cells.items():
        groups[classes[name]].append(box)
    total = numpy.zeros((rows, columns))
    mixed = numpy.zeros((rows, columns, 3))
    for key, boxes in groups.items():
        share = coverage(boxes, origin, pixel, columns, rows)
        total += share
        mixed += share[..., None] * palette[key]
    alpha = numpy.clip(total * CELL_GAIN, 0.0, 1.0)[..., None]
    mixed /= numpy.maximum(total, 1e-9)[..., None]
    die[:] = die * (1 - alpha) + mixed * alpha

    # outlines and labels
    outline(canvas, MARGIN - 1, MARGIN - 1, MARGIN + columns, MARGIN + rows)
    for name, _, box in design.macros:
        x0, y0, x1, y1 = pixel_box(box)
        outline(canvas, x0, y0, x1, y1)
        lines = macro_label(name)
        size = 10 if x1 - x0 > 24 else 8
        line_top = (y0 + y1) // 2 - len(lines) * (size + 2) // 2
        for line in lines:
            draw_text(canvas, line, round((x0 + x1 - text_width(line, size)) / 2), line_top, size, bold=0.3)
            line_top += size + 2

    # marked cells, a square each over the unit colours
    for name in marked:
        x0, y0, x1, y1 = pixel_box(design.cells[name][1])
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        canvas[y - MARK:y + MARK + 1, x - MARK:x + MARK + 1] = MARK_COLOUR
        outline(canvas, x - MARK, y - MARK, x + MARK, y + MARK)

    # legend, its columns spread over the width
    entries = [CLASSES[start:start + legend_rows] for start in range(0, len(CLASSES), legend_rows)]
    spans = [LEGEND_TEXT + 5 + max(text_width(label, LEGEND_TEXT) for _, label, _ in entry) for entry in entries]
    gap = (width - 2 * MARGIN - sum(spans)) / max(1, len(spans) - 1)
    if gap < LEGEND_TEXT:
        fail(f"the legend needs {sum(spans) + 2 * MARGIN:.0f} pixels, more than the width of {width}")
    legend_top = MARGIN + rows + MARGIN
    for index, (key, label, hex_colour) in enumerate(CLASSES):
        column, row = divmod(index, legend_rows)
        x = round(MARGIN + sum(spans[:column]) + column * gap)
        y = legend_top + row * LEGEND_ROW
        canvas[y + 1:y + LEGEND_TEXT, x:x + LEGEND_TEXT + 1] = palette[key]
        outline(canvas, x, y + 1, x + LEGEND_TEXT, y + LEGEND_TEXT)
        draw_text(canvas, label, x + LEGEND_TEXT + 5, y + 1, LEGEND_TEXT, bold=0.25)

    write_png(path, canvas)
    return width, height


# ---------------------------------------------------------------- main


def main():
    parser = argparse.ArgumentParser(description="layout picture of a routed DEF, standard cells coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--max-unknown", type=int, default=20, help="most cells of no known unit")
    parser.add_argument("--prefix", default="", help="instance prefix of the block's units in a derivative")
    parser.add_argument("--mark", help="cells to mark, by a name pattern with *")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEFs")
    arguments = parser.parse_args()

    masters, widths = read_lefs(arguments.lefs)
    design = Design(arguments.def_file, masters, widths, arguments.prefix)
    classes = attribute(design)
    unknown = Counter()
    for name in design.cells:
        unit = design.kind[name]
        if unit is None:
            path = rtl_path(name, arguments.prefix)
            unknown[(name.replace("\\", "") if path is None else path).split(".")[0]] += 1
            classes[name] = "added"
        elif unit != "added":
            classes[name] = unit
    named = Counter(unit for name, unit in design.kind.items() if name in design.cells and unit not in (None, "added"))
    drawn = Counter(classes.values())

    print(f"{TOOL}: {arguments.def_file}, {len(design.cells)} standard cells, {len(design.macros)} macros, "
          f"{len(design.wires)} wire shapes")
    print(f"  {'class':<22} {'RTL':>7} {'layout':>7} {'drawn':>7}")
    for key, label, _ in CLASSES:
        print(f"  {label:<22} {named[key]:7d} {drawn[key] - named[key]:7d} {drawn[key]:7d}")
    print(f"  {'no known unit':<22} {sum(unknown.values()):7d}")
    for prefix, count in unknown.most_common(10):
        print(f"    {prefix:<40} {count:6d}")
    if sum(unknown.values()) > arguments.max_unknown:
        print(f"{TOOL}: FAIL, {sum(unknown.values())} cells of no known unit, at most {arguments.max_unknown} allowed")
        return 1

    marked = []
    if arguments.mark:
        marked = sorted(name for name in design.cells if fnmatch.fnmatchcase(name.replace("\\", ""), arguments.mark))
        if not marked:
            print(f"{TOOL}: FAIL, no cell matches {arguments.mark}")
            return 1
        print(f"  {len(marked)} cells marked ({arguments.mark})")

    width, height = draw(design, classes, arguments.out, arguments.width, marked)
    print(f"{TOOL}: {arguments.out}, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
