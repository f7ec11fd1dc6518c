#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cells.py : spare group reach, area and completeness
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict

TOOL = "spare-cells"

# Standard cells that carry no logic: taps and fill (decap is CORE SPACER in ASAP7)
NOT_LOGIC = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
TURNED = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- inputs


def read_settings(paths):
    """Layout settings as Tcl set commands, a braced value possibly over several lines."""
    settings = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        text = re.sub(r"(?m)^\s*#.*$", "", text)
        for name, value in re.findall(r"(?m)^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text):
            settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"no setting {name} in the layout settings")
    return settings[name]


def read_lefs(paths):
    """Each LEF macro's class, size in um and signal pins by direction."""
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        macro = None
        pin = None
        properties = False
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] == "PROPERTYDEFINITIONS"
                elif properties:
                    continue
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": None, "size": None, "inputs": set(), "outputs": set()}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            macro["inputs"].add(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macro["outputs"].add(pin["name"])
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
    for name, macro in cells.items():
        if macro["class"] is None or macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no CLASS or SIZE")
    if not cells:
        raise Unreadable("no LEF macros read")
    return cells


def statements(handle):
    """DEF statements as (section, words), each ending at its semicolon. A section's own line comes
    as (DECLARED, words). The routing of a net is passed over."""
    section = None
    words = []
    routing = False
    for line in handle:
        if section is None:
            head = line.split()
            if head and head[0] in ("COMPONENTS", "NETS"):
                section = head[0]
                yield "DECLARED", head
            elif head and head[0] == "UNITS":
                yield "UNITS", head
            continue
        stripped = line.strip()
        if stripped == "END " + section:
            section = None
            continue
        if not routing:
            tokens = stripped.split()
            words.extend(tokens)
            routing = section == "NETS" and "+" in tokens
        if stripped.endswith(";"):
            if words[-1] == ";":
                words.pop()
            else:
                words[-1] = words[-1].rstrip(";")
            yield section, words
            words = []
            routing = False


def read_def(path):
    """Components as name: (master, status, x, y, orientation) in um, the net of each pin and the
    pins of each net."""
    components = {}
    pin_net = {}
    nets = {}
    dbu = None
    declared = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for section, words in statements(handle):
            if section == "DECLARED":
                try:
                    declared[words[0]] = int(words[1])
                except (IndexError, ValueError):
                    raise Unreadable(f"unreadable section line '{' '.join(words)}'")
            elif section == "UNITS":
                dbu = float(words[3])
            elif section == "COMPONENTS":
                if len(words) < 3 or words[0] != "-":
                    raise Unreadable(f"unreadable component '{' '.join(words)[:80]}'")
                status = None
                x = y = orientation = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                        status = word
                        if word != "UNPLACED":
                            try:
                                x, y = int(words[index + 2]) / dbu, int(words[index + 3]) / dbu
                                orientation = words[index + 5]
                            except (IndexError, ValueError, TypeError):
                                raise Unreadable(f"unreadable placement of {words[1]}")
                        break
                components[words[1]] = (words[2], status, x, y, orientation)
            elif section == "NETS":
                if len(words) < 2 or words[0] != "-":
                    raise Unreadable(f"unreadable net '{' '.join(words)[:80]}'")
                members = []
                index = 2
                while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                    member = (words[index + 1], words[index + 2])
                    members.append(member)
                    pin_net[member] = words[1]
                    index += 4
                nets[words[1]] = members
    if dbu is None:
        raise Unreadable(f"{path} has no UNITS line")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise Unreadable(f"{path} has no {section} section")
        if len(found) != declared[section]:
            raise Unreadable(f"{path} declares {declared[section]} {section.lower()}, {len(found)} read")
    return components, pin_net, nets


def box(component, cells):
    master, status, x, y, orientation = component
    width, height = cells[master]["size"]
    if orientation in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def tcl_match(pattern):
    """Tcl's string match pattern as a regular expression."""
    parts = []
    for character in pattern:
        parts.append({"*": ".*", "?": "."}.get(character, re.escape(character)))
    return re.compile("^" + "".join(parts) + "$")


# ---------------------------------------------------------------- measures


def measure(arguments):
    settings = read_settings(arguments.config)
    prefix = setting(settings, "spare_prefix")
    reach = float(setting(settings, "spare_reach"))
    share_limit = float(setting(settings, "spare_area_share"))
    tie_master = setting(settings, "spare_tie_cell")
    masters = setting(settings, "spare_masters")
    if isinstance(masters, str):
        masters = [masters]
    revision = tcl_match(setting(settings, "revision_cells"))
    member = re.compile("^" + re.escape(prefix) + r"g(\d+)_")

    cells = read_lefs(arguments.lef)
    components, pin_net, nets = read_def(arguments.def_file)
    for name, component in components.items():
        if component[0] not in cells:
            raise Unreadable(f"{name} is a {component[0]}, which no LEF holds")

    report = []
    misses = []

    # Groups and areas
    groups = defaultdict(list)
    logic = []
    cell_area = 0.0
    spare_area = 0.0
    unplaced = []
    for name, component in components.items():
        lef = cells[component[0]]
        if not lef["class"].startswith("CORE") or lef["class"].startswith(NOT_LOGIC):
            continue
        area = lef["size"][0] * lef["size"][1]
        cell_area += area
        if component[1] in (None, "UNPLACED"):
            unplaced.append(name)
            continue
        found = member.match(name)
        if found:
            groups[int(found.group(1))].append(name)
            spare_area += area
        elif not revision.match(name):
            logic.append(name)
    for name in unplaced:
        misses.append(f"{name} is not placed")
    if not logic:
        raise Unreadable(f"{arguments.def_file} holds no placed logic cells")
    if not groups:
        misses.append(f"no spare group named {prefix}g<number>_ in {arguments.def_file}")

    # Completeness, ties and open outputs
    used = set()
    for path in arguments.used or []:
        try:
            with open(path) as handle:
                listed = {line.split()[1] for line in handle if line.startswith("cell ")}
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        if not listed:
            raise Unreadable(f"{path} lists no rewired cell")
        used |= listed
    in_use = []
    wanted = sorted(masters + [tie_master])
    centres = {}
    for group in sorted(groups):
        names = groups[group]
        boxes = [box(components[name], cells) for name in names]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        centres[group] = ((x0 + x1) / 2, (y0 + y1) / 2)
        report.append(f"  g{group:<4d} {centres[group][0]:8.2f} {centres[group][1]:8.2f}  {len(names):3d} cells")

        held = sorted(components[name][0] for name in names)
        if held != wanted:
            lacking = sorted(set(wanted) - set(held)) + [m for m in set(held) if held.count(m) < wanted.count(m)]
            extra = sorted(set(held) - set(wanted)) + [m for m in set(wanted) if held.count(m) > wanted.count(m)]
            misses.append(f"g{group} lacks {lacking or 'nothing'} and holds more {extra or 'nothing'}")
        ties = [name for name in names if components[name][0] == tie_master]
        if len(ties) != 1:
            continue
        tie = ties[0]
        tie_outputs = cells[tie_master]["outputs"]
        tie_nets = {pin_net.get((tie, pin)) for pin in tie_outputs} - {None}
        if len(tie_nets) != 1:
            misses.append(f"g{group} tie {tie} drives {len(tie_nets)} nets")
            continue
        tie_net = tie_nets.pop()
        for name in names:
            if name == tie:
                continue
            lef = cells[components[name][0]]
            loose = sorted(pin for pin in lef["inputs"] if pin_net.get((name, pin)) != tie_net)
            # A spare that a metal change uses must have left its ties, and is then free of them.
            if name in used:
                in_use.append(f"g{group} {name}")
                if not loose:
                    misses.append(f"g{group} {name} is listed as used but keeps every input on {tie_net}")
                continue
            if loose:
                misses.append(f"g{group} {name} inputs {loose} are not on the tie net {tie_net}")
            driven = sorted(pin for pin in lef["outputs"] if (name, pin) in pin_net)
            if driven:
                misses.append(f"g{group} {name} outputs {driven} are connected")
        strangers = [m for m in nets[tie_net] if m[0] not in names]
        if strangers:
            misses.append(f"g{group} tie net {tie_net} reaches {len(strangers)} pins outside the group, {strangers[:3]}")

    # Reach of every logic cell
    worst = 0.0
    worst_cell = None
    beyond = []
    for name in logic if centres else []:
        x0, y0, x1, y1 = box(components[name], cells)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
        if nearest[0] > worst:
            worst = nearest[0]
            worst_cell = (name, x, y, nearest[1])
        if nearest[0] > reach:
            beyond.append((nearest[0], name, x, y, nearest[1]))
    for distance, name, x, y, group in sorted(beyond, reverse=True)[:20]:
        misses.append(f"{name} at {x:.2f} {y:.2f} um lies {distance:.1f} um from g{group}, over {reach:g}")
    if len(beyond) > 20:
        misses.append(f"{len(beyond) - 20} more logic cells beyond {reach:g} um")

    share = spare_area / cell_area
    if share > share_limit:
        misses.append(f"spare area {100 * share:.2f} % of the standard-cell area, over {100 * share_limit:g} %")

    lines = [f"{TOOL}: {arguments.def_file}",
             f"  {len(groups)} groups, {sum(len(names) for names in groups.values())} spare cells, "
             f"{len(logic)} logic cells",
             "  group        x um     y um  cells"] + report
    if worst_cell:
        name, x, y, group = worst_cell
        lines.append(f"worst distance {worst:.1f} um: {name} at {x:.2f} {y:.2f} um from g{group}")
    lines.append(f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area, {100 * share:.2f} %")
    if arguments.used:
        lines.append(f"{len(in_use)} spares in use by the metal change: " + ", ".join(in_use))
    lines += ["MISS  " + text for text in misses]
    if beyond:
        verdict = f"FAIL, {len(beyond)} logic cells beyond {reach:g} um of a group, worst {worst:.1f} um"
    elif misses:
        verdict = f"FAIL, {len(misses)} misses"
    else:
        verdict = (f"PASS, {len(groups)} groups, every logic cell within {worst:.1f} um, "
                   f"spare area {100 * share:.2f} %")
    lines.append(f"{TOOL}: {verdict}")
    return lines, not misses


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a routed DEF against reach, area and ties")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--config", nargs="+", required=True, help="the level's layout settings")
    parser.add_argument("--out", help="report to write; the summary is printed")
    parser.add_argument("--used", action="append",
                        help="changes list of a metal-only stage, whose rewired spares are in use (repeatable)")
    arguments = parser.parse_args()

    try:
        lines, passed = measure(arguments)
    except Unreadable as error:
        print(f"{TOOL}: FAIL, {error}")
        return 2
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        lines = [line for line in lines if not line.startswith("  g")]
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
