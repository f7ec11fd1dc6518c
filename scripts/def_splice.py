#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_splice.py : splices rerouted nets into a routed DEF
# ---------------------------------------------------------------------------

import argparse
import re
import sys


class DefError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, "rb") as stream:
            return stream.read().decode("latin-1").splitlines(keepends=True)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")


def section(lines, name, path):
    """Index of the section's count line and of its END line."""
    head = re.compile(rf"^{name} (\d+) ;")
    start = next((index for index, line in enumerate(lines) if head.match(line)), None)
    if start is None:
        raise DefError(f"{path}: no {name} section")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith(f"END {name}")), None)
    if end is None:
        raise DefError(f"{path}: {name} section has no end")
    return start, end


def entries(lines, start, end, path):
    """Entries of a section in order, each (name, first line, line after its last)."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            raise DefError(f"{path}:{index + 1}: unparsed line {line.strip()[:60]!r}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"{path}:{first + 1}: entry {name} has no end")
        index += 1
        found.append((name, first, index))
    return found


def read_changes(path):
    routed, removed = [], []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in ("routed", "removed", "cell"):
            raise DefError(f"{path}:{number}: unparsed line {line.strip()!r}")
        if fields[0] == "routed":
            routed.append(fields[1])
        elif fields[0] == "removed":
            removed.append(fields[1])
    if not routed:
        raise DefError(f"{path}: no routed net")
    return routed, removed


class Design:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.nets_head, self.nets_end = section(self.lines, "NETS", path)
        self.nets = entries(self.lines, self.nets_head, self.nets_end, path)
        self.net_index = {name: (first, last) for name, first, last in self.nets}
        self.vias_head, self.vias_end = section(self.lines, "VIAS", path)
        self.vias = {name: "".join(self.lines[first:last])
                     for name, first, last in entries(self.lines, self.vias_head, self.vias_end, path)}

    def text(self, name):
        first, last = self.net_index[name]
        return "".join(self.lines[first:last])


def used_vias(text):
    """Names that follow a point in a wiring statement, which are vias."""
    return set(re.findall(r"\)\s+([^\s()*;+]+)", text)) - {"NEW", "RECT", "MASK", "VIRTUAL"}


def splice(start, scratch, routed, removed):
    for name in routed:
        if name not in scratch.net_index:
            raise DefError(f"{scratch.path}: changed net {name} is missing")
    for name in removed:
        if name not in start.net_index:
            raise DefError(f"{start.path}: removed net {name} is missing")
        if name in scratch.net_index:
            raise DefError(f"{scratch.path}: removed net {name} is still there")

    replaced = {name: scratch.text(name) for name in routed}
    new_vias = {}
    for text in replaced.values():
        for via in used_vias(text) - set(start.vias):
            if via in scratch.vias:
                new_vias[via] = scratch.vias[via]

    lines = start.lines
    output = lines[:start.vias_head]
    output.append(f"VIAS {len(start.vias) + len(new_vias)} ;\n")
    output += lines[start.vias_head + 1:start.vias_end]
    output += [new_vias[name] for name in sorted(new_vias)]
    output += lines[start.vias_end:start.nets_head]

    count = len(start.nets) - len(removed) + sum(1 for name in routed if name not in start.net_index)
    output.append(f"NETS {count} ;\n")
    for name, first, last in start.nets:
        if name in replaced:
            output.append(replaced[name])
        elif name not in removed:
            output += lines[first:last]
    output += [replaced[name] for name in routed if name not in start.net_index]
    output += lines[start.nets_end:]
    return "".join(output), len(new_vias)


def compare(start, final, routed, removed):
    """Misses of the final DEF against the start: every line outside the changed nets and the
    via list must be the start's, byte for byte."""
    misses = []
    changed = set(routed) | set(removed)
    if start.lines[:start.vias_head] != final.lines[:final.vias_head]:
        misses.append("the lines before VIAS differ")
    for name, text in start.vias.items():
        if final.vias.get(name) != text:
            misses.append(f"via {name} differs or is missing")
    if start.lines[start.vias_end:start.nets_head] != final.lines[final.vias_end:final.nets_head]:
        misses.append("the lines from END VIAS to NETS differ (cells, pins or special nets)")
    if start.lines[start.nets_end:] != final.lines[final.nets_end:]:
        misses.append("the lines after END NETS differ")

    held_start = [name for name, _, _ in start.nets if name not in changed]
    held_final = [name for name, _, _ in final.nets if name not in changed]
    if held_start != held_final:
        lost = set(held_start) - set(held_final)
        added = set(held_final) - set(held_start)
        for name in sorted(lost)[:10]:
            misses.append(f"net {name} is missing")
        for name in sorted(added)[:10]:
            misses.append(f"net {name} is new but not among the changed nets")
        if not lost and not added:
            misses.append("the held nets are in another order")
    held = 0
    for name in held_start:
        if name not in final.net_index:
            continue
        if start.text(name) != final.text(name):
            misses.append(f"net {name} differs from the start")
        else:
            held += 1
    for name in routed:
        if name not in final.net_index:
            misses.append(f"changed net {name} is missing")
    for name in removed:
        if name in final.net_index:
            misses.append(f"removed net {name} is still there")
    return held, misses


def main():
    parser = argparse.ArgumentParser(description="splices rerouted nets into a routed DEF")
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--changes", required=True, help="changed nets from the routing session")
    parser.add_argument("--scratch", help="DEF of the routing session, to splice from")
    parser.add_argument("--out", help="spliced DEF")
    parser.add_argument("--check", help="spliced DEF to compare with the start")
    args = parser.parse_args()

    try:
        routed, removed = read_changes(args.changes)
        start = Design(args.start)
        if args.scratch:
            if not args.out:
                parser.error("--scratch needs --out")
            text, new_vias = splice(start, Design(args.scratch), routed, removed)
            with open(args.out, "w", encoding="latin-1", newline="") as stream:
                stream.write(text)
            print(f"def-splice: {len(routed)} nets spliced, {len(removed)} removed, {new_vias} vias added, "
                  f"into {args.out}")
        if args.check:
            held, misses = compare(start, Design(args.check), routed, removed)
            for miss in misses:
                print(f"MISS  {miss}")
            if misses:
                print(f"def-held: FAIL, {len(misses)} differences from {args.start}")
                return 1
            print(f"def-held: PASS, {held} held nets and every line outside {len(routed)} changed nets "
                  f"equal to {args.start}")
        if not args.scratch and not args.check:
            parser.error("give --scratch and --out, or --check")
    except DefError as error:
        print(f"def-splice: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
