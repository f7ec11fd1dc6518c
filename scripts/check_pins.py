#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_pins.py : abstract pins and outline against a reference
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

TOOL = "check-pins"
EDGES = ("west", "north", "east", "south")

# Blocks that the comparison skips whole, with the word that follows their END
SKIPPED_BLOCKS = {"UNITS": "UNITS", "PROPERTYDEFINITIONS": "PROPERTYDEFINITIONS", "SPACING": "SPACING"}
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")


class ParseError(Exception):
    pass


# ---------------------------------------------------------------- LEF


TOKEN = re.compile(r'"[^"]*"|#|[^\s"#]+')


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(error.strerror or str(error))
    found = []
    for line_number, line in enumerate(text.splitlines(), 1):
        for match in TOKEN.finditer(line):
            word = match.group(0)
            if word == "#":
                break
            found.append((word, line_number))
    return found


class Reader:
    def __init__(self, stream):
        self.stream = stream
        self.position = 0

    def done(self):
        return self.position >= len(self.stream)

    def line(self):
        return self.stream[min(self.position, len(self.stream) - 1)][1] if self.stream else 0

    def word(self, inside):
        if self.done():
            raise ParseError(f"the file ends inside {inside}")
        word = self.stream[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return None if self.done() else self.stream[self.position][0]

    def statement(self, first, inside):
        """The words of a statement up to its semicolon, without it."""
        words = [first]
        while True:
            word = self.word(inside)
            if word == ";":
                return words
            if word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                return words
            words.append(word)

    def skip_to(self, closer, inside):
        while True:
            if self.word(inside) == "END" and self.peek() == closer:
                self.position += 1
                return


def number(text, line):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ParseError(f"line {line}: a number expected, '{text}' found")


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def numbers(words, line):
    return [number(word, line) for word in words]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []

    def shapes(self):
        return sorted(shape for port in self.ports for shape in port)

    def rects(self):
        return [shape for shape in self.shapes() if shape[1] in ("RECT", "POLYGON")]

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})

    def box(self):
        rects = self.rects()
        if not rects:
            return None
        return (min(shape[2][0] for shape in rects), min(shape[2][1] for shape in rects),
                max(shape[2][2] for shape in rects), max(shape[2][3] for shape in rects))


def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        line = reader.line()
        word = reader.word(f"a port of pin {pin.name}")
        if word == "END":
            pin.ports.append(tuple(sorted(shapes)))
            return
        words = reader.statement(word, f"a port of pin {pin.name}")
        if words[0] == "LAYER":
            if len(words) < 2:
                raise ParseError(f"line {line}: LAYER without a name")
            layer = words[1]
            continue
        if words[0] in ("CLASS", "WIDTH"):
            continue
        if layer is None and words[0] != "VIA":
            raise ParseError(f"line {line}: {words[0]} of pin {pin.name} before any LAYER")
        mask = ()
        body = words[1:]
        if body[:1] == ["MASK"]:
            mask, body = tuple(body[:2]), body[2:]
        if words[0] == "RECT":
            if len(body) != 4:
                raise ParseError(f"line {line}: RECT of pin {pin.name} needs four numbers")
            x1, y1, x2, y2 = numbers(body, line)
            shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), mask))
        elif words[0] == "POLYGON":
            points = numbers(body, line)
            if len(points) < 6 or len(points) % 2:
                raise ParseError(f"line {line}: POLYGON of pin {pin.name} needs three or more points")
            xs, ys = points[0::2], points[1::2]
            shapes.append((layer, "POLYGON", (min(xs), min(ys), max(xs), max(ys)), mask + tuple(map(show, points))))
        else:
            shapes.append((layer or "", words[0], (), mask + tuple(body)))


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        line = reader.line()
        word = reader.word(f"pin {name}")
        if word == "END":
            closer = reader.word(f"pin {name}")
            if closer != name:
                raise ParseError(f"line {line}: END {closer} closes pin {name}")
            return pin
        if word == "PORT":
            read_port(reader, pin)
            continue
        words = reader.statement(word, f"pin {name}")
        if words[0] == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif words[0] == "USE":
            pin.use = " ".join(words[1:])


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}

    def outline(self):
        """West, south, east and north edges in the coordinates of the shapes."""
        west, south = -self.origin[0], -self.origin[1]
        return west, south, west + self.size[0], south + self.size[1]


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        line = reader.line()
        word = reader.word(f"macro {name}")
        if word == "END":
            closer = reader.word(f"macro {name}")
            if closer != name:
                raise ParseError(f"line {line}: END {closer} closes macro {name}")
            break
        if word == "PIN":
            pin_name = reader.word(f"macro {name}")
            if pin_name in macro.pins:
                raise ParseError(f"line {line}: pin {pin_name} given twice")
            macro.pins[pin_name] = read_pin(reader, pin_name)
            continue
        if word in ("OBS", "DENSITY"):
            while reader.word(f"{word} of macro {name}") != "END":
                pass
            continue
        words = reader.statement(word, f"macro {name}")
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise ParseError(f"line {line}: SIZE must read SIZE width BY height")
            macro.size = (number(words[1], line), number(words[3], line))
        elif words[0] == "ORIGIN":
            if len(words) != 3:
                raise ParseError(f"line {line}: ORIGIN needs two numbers")
            macro.origin = (number(words[1], line), number(words[2], line))
    if macro.size is None:
        raise ParseError(f"macro {name} has no SIZE")
    return macro


def read_lef(path):
    reader = Reader(tokens(path))
    if reader.done():
        raise ParseError("the file is empty")
    macros = {}
    ended = False
    while not reader.done():
        line = reader.line()
        word = reader.word("the library")
        if word == "END":
            closer = reader.word("the library")
            if closer != "LIBRARY":
                raise ParseError(f"line {line}: END {closer} outside any block")
            ended = True
            break
        if word == "MACRO":
            name = reader.word("the library")
            macros[name] = read_macro(reader, name)
        elif word in SKIPPED_BLOCKS:
            reader.skip_to(SKIPPED_BLOCKS[word], word)
        elif word in NAMED_BLOCKS:
            name = reader.word(word)
            reader.skip_to(name, f"{word} {name}")
        elif word == "BEGINEXT":
            while reader.word("an extension") != "ENDEXT":
                pass
        else:
            reader.statement(word, "the library")
    if not ended:
        raise ParseError("no END LIBRARY, the file is cut short")
    if not reader.done():
        raise ParseError(f"line {reader.line()}: text after END LIBRARY")
    return macros


# ---------------------------------------------------------------- places


def edges_of(pin, outline):
    """The edges that the pin's shapes touch, each with the pin's place along it."""
    west, south, east, north = outline
    found = {}
    for shape in pin.rects():
        x1, y1, x2, y2 = shape[2]
        if x1 <= west:
            found.setdefault("west", (y1 + y2) / 2)
        if x2 >= east:
            found.setdefault("east", (y1 + y2) / 2)
        if y1 <= south:
            found.setdefault("south", (x1 + x2) / 2)
        if y2 >= north:
            found.setdefault("north", (x1 + x2) / 2)
    return found


def place(pin, outline):
    box = pin.box()
    if box is None:
        return "no rectangle"
    edges = edges_of(pin, outline)
    spans = []
    for edge in EDGES:
        if edge in edges:
            low, high = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
            axis = "y" if edge in ("west", "east") else "x"
            spans.append(f"{edge} edge at {axis} {show(low)} to {show(high)}")
    where = ", ".join(spans) if spans else "inside"
    return f"{where} on {'+'.join(pin.layers())}"


def order_along(macro, edge):
    outline = macro.outline()
    placed = []
    for pin in macro.pins.values():
        edges = edges_of(pin, outline)
        if edge in edges:
            placed.append((edges[edge], "+".join(pin.layers()), pin.name))
    return [name for _, _, name in sorted(placed)]


def common_order(first, second):
    """Pins of the longest run that both sequences keep in the same order."""
    rows = [[0] * (len(second) + 1) for _ in range(len(first) + 1)]
    for i in range(len(first) - 1, -1, -1):
        for j in range(len(second) - 1, -1, -1):
            rows[i][j] = rows[i + 1][j + 1] + 1 if first[i] == second[j] else max(rows[i + 1][j], rows[i][j + 1])
    kept = set()
    i = j = 0
    while i < len(first) and j < len(second):
        if first[i] == second[j]:
            kept.add(first[i])
            i += 1
            j += 1
        elif rows[i + 1][j] >= rows[i][j + 1]:
            i += 1
        else:
            j += 1
    return kept


# ---------------------------------------------------------------- comparison


def size_text(macro):
    return f"{show(macro.size[0])} x {show(macro.size[1])} um"


def shapes_text(shapes, most=2):
    texts = [" ".join([layer, kind] + [show(value) for value in box] + list(extra))
             for layer, kind, box, extra in shapes[:most]]
    if len(shapes) > most:
        texts.append(f"{len(shapes) - most} more")
    return ", ".join(texts)


def compare_shapes(name, reference, abstract, reference_outline, abstract_outline):
    if sorted(reference.ports) == sorted(abstract.ports):
        return []
    if reference.layers() != abstract.layers():
        return [f"{name} is on another layer: {place(abstract, abstract_outline)}, "
                f"was {place(reference, reference_outline)}"]
    if set(edges_of(reference, reference_outline)) != set(edges_of(abstract, abstract_outline)):
        return [f"{name} is on another edge: {place(abstract, abstract_outline)}, "
                f"was {place(reference, reference_outline)}"]
    old, new = reference.shapes(), abstract.shapes()
    if len(old) != len(new) or len(reference.ports) != len(abstract.ports) or not old or not new:
        return [f"{name} is reshaped: {len(new)} shapes in {len(abstract.ports)} ports, "
                f"was {len(old)} in {len(reference.ports)}"]

    def sized(shapes):
        return sorted((layer, kind, box[2] - box[0], box[3] - box[1], extra[:2] if kind == "RECT" else extra)
                      for layer, kind, box, extra in shapes if box)

    old_box, new_box = reference.box(), abstract.box()
    if sized(old) != sized(new) or old_box is None or new_box is None:
        return [f"{name} is reshaped: {shapes_text(new)}, was {shapes_text(old)}"]
    step_x, step_y = new_box[0] - old_box[0], new_box[1] - old_box[1]
    return [f"{name} moved by ({show(step_x)}, {show(step_y)}) um: {place(abstract, abstract_outline)}, "
            f"was {place(reference, reference_outline)}"]


def compare(reference, abstract):
    misses = []
    if reference.size != abstract.size:
        misses.append(f"size {size_text(abstract)}, was {size_text(reference)}")
    if reference.origin != abstract.origin:
        misses.append(f"origin ({show(abstract.origin[0])}, {show(abstract.origin[1])}), "
                      f"was ({show(reference.origin[0])}, {show(reference.origin[1])})")

    reference_outline, abstract_outline = reference.outline(), abstract.outline()
    for name, pin in reference.pins.items():
        if name not in abstract.pins:
            misses.append(f"{name} is missing: was {place(pin, reference_outline)}")
    for name, pin in abstract.pins.items():
        if name not in reference.pins:
            misses.append(f"{name} is added: {place(pin, abstract_outline)}")

    for name, old in reference.pins.items():
        new = abstract.pins.get(name)
        if new is None:
            continue
        if old.direction != new.direction:
            misses.append(f"{name} has direction {new.direction}, was {old.direction}")
        if old.use != new.use:
            misses.append(f"{name} has use {new.use}, was {old.use}")
        misses += compare_shapes(name, old, new, reference_outline, abstract_outline)

    # Order along an edge counts only the pins on it in both, so that one pin added or dropped
    # leaves the others in order.
    for edge in EDGES:
        old_order, new_order = order_along(reference, edge), order_along(abstract, edge)
        both = set(old_order) & set(new_order)
        old_order = [name for name in old_order if name in both]
        new_order = [name for name in new_order if name in both]
        if old_order == new_order:
            continue
        kept = common_order(old_order, new_order)
        for index, name in enumerate(new_order):
            if name in kept:
                continue
            after = new_order[index - 1] if index else "the corner"
            was = old_order.index(name)
            was_after = old_order[was - 1] if was else "the corner"
            misses.append(f"{name} is out of order on the {edge} edge: after {after}, was after {was_after}")
    return misses


def edge_table(macro):
    outline = macro.outline()
    counts = {edge: 0 for edge in EDGES + ("inside",)}
    layers = {edge: set() for edge in counts}
    for pin in macro.pins.values():
        edges = edges_of(pin, outline) or {"inside": 0}
        for edge in edges:
            counts[edge] += 1
            layers[edge].update(pin.layers())
    return [f"  {edge:<7} {counts[edge]:5d}  {' '.join(sorted(layers[edge])) or '-'}" for edge in counts]


# ---------------------------------------------------------------- main


def main():
    parser = argparse.ArgumentParser(description="Pins and outline of an abstract LEF against a reference")
    parser.add_argument("--reference", required=True, help="LEF whose pins and outline must be kept")
    parser.add_argument("--abstract", required=True, help="LEF to compare")
    parser.add_argument("--macro", help="macro to compare, the reference's only macro if not given")
    parser.add_argument("--abstract-macro", help="the abstract's macro, when a level of another name takes the slot")
    parser.add_argument("--out", help="report with every difference")
    parser.add_argument("--show", type=int, default=8, help="differences listed")
    args = parser.parse_args()

    def stop(message):
        closing = f"{TOOL}: FAIL, {message}"
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(closing + "\n")
        print(closing)
        return 1

    read = {}
    for role, path in (("reference", args.reference), ("abstract", args.abstract)):
        try:
            read[role] = read_lef(path)
        except ParseError as error:
            return stop(f"cannot read the {role} {path}: {error}")
    name = args.macro
    if name is None:
        if len(read["reference"]) != 1:
            return stop(f"the reference {args.reference} holds {len(read['reference'])} macros, name one with --macro")
        name = next(iter(read["reference"]))
    names = {"reference": name, "abstract": args.abstract_macro or name}
    for role, path in (("reference", args.reference), ("abstract", args.abstract)):
        if names[role] not in read[role]:
            return stop(f"the {role} {path} holds no macro {names[role]}")
    reference, abstract = read["reference"][name], read["abstract"][names["abstract"]]
    if not reference.pins:
        return stop(f"the reference's macro {name} has no pins")

    if names["abstract"] == name:
        title = f"{TOOL}: macro {name} of {args.abstract} against {args.reference}"
    else:
        title = f"{TOOL}: macro {names['abstract']} of {args.abstract} against {name} of {args.reference}"
    lines = [title,
             f"  size    {size_text(abstract)}, reference {size_text(reference)}",
             "  edge     pins  layers"]
    lines += edge_table(abstract)
    lines.append("  Obstructions are not compared.")
    found = [f"MISS  {text}" for text in compare(reference, abstract)]
    if found:
        closing = (f"{TOOL}: FAIL, {len(found)} difference{'s' if len(found) > 1 else ''} "
                   f"in {len(reference.pins)} pins and the outline")
    else:
        closing = (f"{TOOL}: PASS, {len(reference.pins)} pins and the outline of {size_text(reference)} "
                   f"as in the reference")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines + found + [closing]) + "\n")
    shown = found[:args.show]
    if len(found) > args.show:
        shown.append(f"MISS  {len(found) - args.show} more{' in ' + args.out if args.out else ''}")
    print("\n".join(lines + shown + [closing]))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
