#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abstract.py : timing view arcs against the block's own timing
# ---------------------------------------------------------------------------

import argparse
import re
import sys

TOOL = "check-abstract"

# The view's tables are read and looked up here, rather than timed as a cell of a netlist of its
# own, because the port budgets count from the clock arrival at a register, which a lone cell
# cannot give. The block's session has the views' constraints, without a driving cell, so every
# input and clock pin sees a zero slew, the first index of the constraint tables and of the
# clock axis of the delay tables. Only the load axis is interpolated, at the port net's own load
# plus set_load.
#
# A difference is pessimistic where the view asks for more setup or hold, or gives a later max or
# an earlier min delay, than the block. An optimistic difference may only be rounding and
# interpolation. A pessimistic one costs the top that much slack on the paths through the port and
# is allowed up to a tenth of the block's smallest port slack at the corner, so that a top that
# meets the port budgets exactly keeps nine tenths of the block's own margin.

REPORT_DIGITS = 4
READINGS = 5
SUM_ROUNDING = 1e-3

# The timer and the view's writer keep times in single precision, whose step grows with the
# time itself: about 1e-3 ps near the 10 ns of ring_clk. Each figure is taken as good to one step
# for each of eight operations at the largest time on its path, and never better than
# SUM_ROUNDING.
FLOAT_STEPS = 8
FLOAT_EPSILON = 2.0 ** -24
BUDGET_SHARE = 0.1

# Ports the view leaves out, as constraints/views.sdc cuts them
LEFT_OUT = {
    "rst_n":      "asynchronous reset, bounded to its synchronizer inside the block",
    "ring_rst_n": "asynchronous reset, bounded to its synchronizer inside the block",
    "scan_in[2]": "chain starts in the ring_clk segment, no data in functional mode",
}


class ParseError(Exception):
    pass


# ---------------------------------------------------------------- Liberty


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    line = 1
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read '{text[position:position + 20].strip()}'")
        comment, string, mark, _, word = match.groups()
        line += text.count("\n", position, match.start(match.lastindex))
        position = match.end()
        if comment:
            yield ("comment", comment, line)
        elif string:
            yield ("string", string[1:-1], line)
        elif mark:
            yield ("mark", mark, line)
        elif word:
            yield ("word", word, line)
        line += text.count("\n", match.start(match.lastindex), position)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []
        self.comments = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    comments = [value for kind, value, _ in stream if kind == "comment"]
    stream = [token for token in stream if token[0] != "comment"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ParseError("the file ends inside a group")
        token = stream[position]
        if expected and token[1] != expected:
            raise ParseError(f"line {token[2]}: '{expected}' expected, '{token[1]}' found")
        position += 1
        return token

    def body(group):
        while True:
            kind, name, line = take()
            if name == "}" and kind == "mark":
                return
            if kind != "word":
                raise ParseError(f"line {line}: a name expected, '{name}' found")
            mark = take()[1]
            if mark == ":":
                words = []
                while stream[position][1] != ";":
                    words.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(words)
            elif mark == "(":
                arguments = []
                while stream[position][1] != ")":
                    token = take()
                    if token[1] != ",":
                        arguments.append(token[1])
                take(")")
                if position < len(stream) and stream[position][1] == "{":
                    take("{")
                    child = Group(name, arguments, line)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(stream) and stream[position][1] == ";":
                        take(";")
                    group.attributes[name] = arguments
            else:
                raise ParseError(f"line {line}: ':' or '(' expected after {name}")

    kind, name, line = take()
    if name != "library":
        raise ParseError(f"line {line}: the file does not start with a library group")
    take("(")
    arguments = [take()[1]]
    take(")")
    take("{")
    library = Group("library", arguments, line)
    body(library)
    library.comments = comments
    if position != len(stream):
        raise ParseError(f"line {stream[position][2]}: text after the library group")
    return library


def numbers(words, line):
    values = []
    for word in ",".join(words).split(","):
        word = word.strip()
        if not word:
            continue
        try:
            values.append(float(word))
        except ValueError:
            raise ParseError(f"line {line}: '{word}' is no number")
    return values


def decimals(words):
    """Most decimals printed in the values."""
    found = 0
    for word in ",".join(words).split(","):
        word = word.strip()
        if "." in word:
            found = max(found, len(word.split(".")[1]))
    return found


def read_table(group, templates):
    """Axes as (variable, index values) and the values in rows of the last axis."""
    name = group.arguments[0] if group.arguments else None
    if name == "scalar":
        axes = []
    elif name in templates:
        axes = [list(axis) for axis in templates[name]]
    else:
        raise ParseError(f"line {group.line}: table template {name} is not defined")
    for number, axis in enumerate(axes, 1):
        if f"index_{number}" in group.attributes:
            axis[1] = numbers(group.attributes[f"index_{number}"], group.line)
    if "values" not in group.attributes:
        raise ParseError(f"line {group.line}: {group.kind} has no values")
    words = group.attributes["values"]
    flat = numbers(words, group.line)
    size = 1
    for _, index in axes:
        size *= len(index)
    if len(flat) != size:
        raise ParseError(f"line {group.line}: {group.kind} holds {len(flat)} values for {size} index points")
    return {"axes": axes, "values": flat, "decimals": decimals(words), "line": group.line}


def read_view(path, corner):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    library = parse_liberty(text)
    if not library.arguments[0].endswith(f"_{corner}"):
        raise ParseError(f"the view's library {library.arguments[0]} is not of corner {corner}")
    if not any("Early times stand in the groups with an sdf_cond" in comment for comment in library.comments):
        raise ParseError("the view does not say which timing groups hold early times")
    if library.attributes.get("time_unit") != '1ps':
        raise ParseError(f"time unit {library.attributes.get('time_unit')}, 1ps expected")

    templates = {}
    for template in library.children("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            if f"index_{number}" not in template.attributes:
                raise ParseError(f"line {template.line}: template {template.arguments[0]} has no index_{number}")
            axes.append((variable, numbers(template.attributes[f"index_{number}"], template.line)))
        templates[template.arguments[0]] = axes

    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells in the view, one expected")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.arguments[0]] = pin

    ports = {}
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise ParseError(f"line {pin.line}: pin {name} has direction {direction}")
        ports[name] = {"direction": direction, "timings": len(pin.children("timing"))}

    arcs = {}
    others = 0
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind is None:
                raise ParseError(f"line {timing.line}: timing group without timing_type")
            if kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                others += 1
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)|(rising|falling)_edge", kind)
            if not match or related is None:
                raise ParseError(f"line {timing.line}: timing_type {kind} of {name} is not read by this check")
            related = related.strip('"')
            if match.group(1):
                check, clock_edge = match.group(1), match.group(2)
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            else:
                check = "min" if "sdf_cond" in timing.attributes else "max"
                clock_edge = match.group(3)
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            for edge, table_name in tables.items():
                found = timing.children(table_name)
                if not found:
                    continue
                key = (name, related, check, edge)
                if key in arcs:
                    raise ParseError(f"line {timing.line}: a second {check} {edge} arc of {name} to {related}")
                table = read_table(found[0], templates)
                table["clock_edge"] = clock_edge
                arcs[key] = table

    # Trailing zeros are left off, so the precision of the view is that of its longest value.
    places = max((table["decimals"] for table in arcs.values()), default=0)
    for table in arcs.values():
        table["rounding"] = 0.5 * 10.0 ** -places
    return arcs, others, ports


# ---------------------------------------------------------------- interpolation


def segment(index, point):
    """Lower and upper index of the segment that holds point, equal on an index point."""
    for number, value in enumerate(index):
        if abs(value - point) <= 1e-9 * max(1.0, abs(value)):
            return number, number
    if point < index[0] or point > index[-1]:
        raise ParseError(f"{point:.4f} lies outside the index {index[0]:g} to {index[-1]:g}")
    for number in range(len(index) - 1):
        if index[number] < point < index[number + 1]:
            return number, number + 1
    raise ParseError(f"index {index} is not ascending")


def slope_spread(index, values, low):
    """Spread of the slopes of the segment from low and of the segments beside it."""
    slopes = []
    for start in (low - 1, low, low + 1):
        if start >= 0 and start + 1 < len(index):
            slopes.append((values[start + 1] - values[start]) / (index[start + 1] - index[start]))
    if len(slopes) < 2:
        raise ParseError("too few index points to bound the interpolation")
    return max(slopes) - min(slopes)


def lookup(table, point):
    """The table's value at point, one coordinate an axis, and the bound of its interpolation error."""
    axes = table["axes"]
    values = table["values"]
    if not axes:
        return values[0], 0.0
    if len(axes) > 2:
        raise ParseError(f"line {table['line']}: three-dimensional tables are not read")
    if len(axes) == 1:
        axes = axes + [("none", [0.0])]
        point = list(point) + [0.0]
    (_, first), (_, second) = axes
    columns = len(second)

    def row_values(row):
        return values[row * columns:(row + 1) * columns]

    def column_values(column):
        return [values[row * columns + column] for row in range(len(first))]

    def along(index, line, low, high, coordinate):
        if low == high:
            return line[low]
        weight = (coordinate - index[low]) / (index[high] - index[low])
        return line[low] + weight * (line[high] - line[low])

    def reach(index, low, high, coordinate):
        return (coordinate - index[low]) * (index[high] - coordinate) / (index[high] - index[low])

    row_low, row_high = segment(first, point[0])
    column_low, column_high = segment(second, point[1])
    rows = sorted({row_low, row_high})
    columns_used = sorted({column_low, column_high})
    inner = {row: along(second, row_values(row), column_low, column_high, point[1]) for row in rows}
    result = along(first, [inner.get(row, 0.0) for row in range(len(first))], row_low, row_high, point[0])

    # A delay whose slope keeps turning one way has, within a segment, a slope between those of
    # the segments beside it, which bounds its distance from the chord. An end segment has one
    # neighbour only, so there the bound is an estimate.
    bound = 0.0
    if column_low != column_high:
        bound += reach(second, column_low, column_high, point[1]) * max(
            slope_spread(second, row_values(row), column_low) for row in rows)
    if row_low != row_high:
        bound += reach(first, row_low, row_high, point[0]) * max(
            slope_spread(first, column_values(column), row_low) for column in columns_used)
    return result, bound


# ---------------------------------------------------------------- constraints


def outer(command):
    """The command with every bracketed argument blanked, which leaves its own options."""
    while True:
        reduced = re.sub(r"\[[^\[\]]*\]", " ", command)
        if reduced == command:
            return command
        command = reduced


def port_names(command):
    return [name for group in re.findall(r"get_ports \{([^}]*)\}", command) for name in group.split()]


def read_constraints(path):
    """Cell derates, ports cut by a false path, constant ports and ports with external delays."""
    found = {"derates": {"early": 1.0, "late": 1.0}, "cut": set(), "constant": set(),
             "input_delay": {}, "output_delay": {}}
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")

    commands = []
    pending = ""
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        commands.append((number, pending + line))
        pending = ""
    if pending:
        raise ParseError(f"{path} ends inside a command")

    for number, command in commands:
        words = command.split()
        if not words or words[0].startswith("#"):
            continue
        unread = ParseError(f"{path}: line {number}: cannot read '{' '.join(words)}'")

        if words[0] == "set_timing_derate" and "[" not in command:
            flags = words[1:-1]
            sides = [flag[1:] for flag in flags if flag in ("-early", "-late")]
            kinds = [flag for flag in flags if flag in ("-cell_delay", "-net_delay", "-cell_check")]
            if len(sides) != 1 or len(sides) + len(kinds) != len(flags):
                raise unread
            if not kinds or "-cell_delay" in kinds:
                try:
                    found["derates"][sides[0]] = float(words[-1])
                except ValueError:
                    raise unread

        # A false path cuts a port only with -from and no other option, which takes every check from it.
        elif words[0] == "set_false_path":
            options = [word for word in outer(command).split()[1:] if word.startswith("-")]
            if options == ["-from"]:
                found["cut"].update(port_names(command))

        elif words[0] == "set_case_analysis":
            names = port_names(command)
            if not names:
                raise unread
            found["constant"].update(names)

        elif words[0] in ("set_input_delay", "set_output_delay"):
            names = port_names(command)
            options = outer(command).split()
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            if len(names) != 1:
                raise unread
            kind = "input_delay" if words[0] == "set_input_delay" else "output_delay"
            found[kind].setdefault(names[0], set()).update(sides)
    return found


# ---------------------------------------------------------------- block report


HEADER = re.compile(r"^\s*(Cap\s+)?Slew\s+Delay\s+Time\s+Description\s*$")
PIN_ROW = re.compile(r"[v^] \S+( \((in|out|[A-Za-z0-9_]+)\))?")
CLOCK_ROW = re.compile(r"clock \S+ \((rise|fall) edge\)")
ROWS = ("clock source latency", "input external delay", "output external delay", "data arrival time",
        "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
        "data required time", "max_delay", "min_delay")
NUMBER = re.compile(r"-?(?:\d+\.\d*|\.\d+|\d+)|-?inf", re.I)


def read_columns(header):
    """End column of each header word."""
    return {match.group(0): match.end() for match in re.finditer(r"\S+", header) if match.group(0) != "Description"}


def read_row(line, columns):
    """The numbers of a path row by column, and its description."""
    row = {}
    names = sorted(columns, key=columns.get)
    position = 0
    for match in re.finditer(r"\S+", line):
        if not NUMBER.fullmatch(match.group(0)):
            break
        # A number wider than its column pushes the row right by a character or two.
        later = names[names.index(max(row, key=names.index)) + 1:] if row else names
        column = min(later, key=lambda name: abs(columns[name] - match.end()), default=None)
        if column is None or abs(columns[column] - match.end()) > 2:
            raise ParseError(f"row '{line.strip()}' has a number outside the columns")
        row[column] = float(match.group(0))
        position = match.end()
    return row, line[position:].strip()


def read_path(lines, number):
    """One path report, from Startpoint to slack."""
    path = {"rows": [], "required": []}
    header = None
    key = None
    section = "head"
    while number < len(lines):
        line = lines[number]
        number += 1
        text = line.strip()
        if section == "head":
            if text.startswith(("Startpoint:", "Endpoint:")) or (text.startswith("(") and text.endswith(")")):
                if text.startswith("Endpoint:"):
                    key = "end_clock"
                elif text.startswith("Startpoint:"):
                    key = "start_clock"
                if key is None:
                    raise ParseError(f"line {number}: '{text}' stands before the startpoint")
                match = re.search(r"clocked by (\S+)\)$", text)
                path[key] = match.group(1) if match else None
            elif text.startswith("Path Group:"):
                continue
            elif text.startswith("Path Type:"):
                path["type"] = text.split(":", 1)[1].strip()
            elif HEADER.match(line):
                header = read_columns(line)
            elif text.startswith("---") and header:
                section = "arrival"
            elif text:
                raise ParseError(f"line {number}: unknown line '{text}'")
            continue
        if text.startswith("---") or not text:
            continue
        try:
            row, description = read_row(line, header)
        except ParseError as error:
            raise ParseError(f"line {number}: {error}")
        if section != "summary" and not (re.sub(r"^[v^] ", "", description) in ROWS
                                         or PIN_ROW.fullmatch(description) or CLOCK_ROW.fullmatch(description)):
            raise ParseError(f"line {number}: unknown line '{text}'")
        if section == "arrival":
            path["rows"].append((row, description))
            if description == "data arrival time":
                section = "required"
        elif section == "required":
            path["required"].append((row, description))
            if description == "data required time":
                section = "summary"
        elif section == "summary":
            if description.startswith("slack"):
                if list(row) != ["Time"]:
                    raise ParseError(f"line {number}: no slack in '{text}'")
                path["slack"] = row["Time"]
                return path, number
            if description not in ("data required time", "data arrival time"):
                raise ParseError(f"line {number}: unknown line '{text}'")
    raise ParseError("a path report ends before its slack")


def read_block(path):
    """Header facts and the paths of each section, keyed by (kind, port, edge, side)."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    facts = {"clock": {}}
    sections = {}
    number = 0
    key = None
    ended = False
    while number < len(lines):
        line = lines[number]
        number += 1
        text = line.strip()
        if not text:
            continue
        if text.startswith("## "):
            words = text.split()
            if words[1] == "end":
                ended = True
                break
            if len(words) != 5 or words[1] not in ("input", "output") or words[3] not in ("rise", "fall") \
                    or words[4] not in ("max", "min"):
                raise ParseError(f"{path}: bad section '{text}'")
            key = tuple(words[1:])
            if key in sections:
                raise ParseError(f"{path}: section '{text}' twice")
            sections[key] = {"paths": [], "arrival": None, "empty": False}
        elif text.startswith("# "):
            words = text[2:].split()
            if words[0] == "clock":
                facts["clock"][words[1]] = {"period": float(words[2]), "port": words[3]}
            else:
                facts[words[0]] = " ".join(words[1:])
        elif key is None:
            raise ParseError(f"{path}: line {number} stands before the first section")
        elif text.startswith("arrival "):
            sections[key]["arrival"] = float(text.split()[1])
        elif text == "No paths found.":
            sections[key]["empty"] = True
        elif text.startswith("Startpoint:"):
            try:
                found, number = read_path(lines, number - 1)
            except ParseError as error:
                raise ParseError(f"{path}: {error}")
            sections[key]["paths"].append(found)
        else:
            raise ParseError(f"{path}: line {number}: unknown line '{text}'")
    if not ended:
        raise ParseError(f"{path} ends before its last section")
    for needed in ("stage", "corner", "derates"):
        if needed not in facts:
            raise ParseError(f"{path} does not name its {needed}")
    if not facts["clock"]:
        raise ParseError(f"{path} lists no clock")
    for key, section in sections.items():
        if section["empty"] == bool(section["paths"]):
            found = "paths and none" if section["paths"] else "nothing"
            raise ParseError(f"{path}: section {' '.join(key)} has {found}")
    return facts, sections


# ---------------------------------------------------------------- block figures


def find_row(rows, test, what):
    found = [(row, description) for row, description in rows if test(description)]
    if len(found) != 1:
        raise ParseError(f"{len(found)} rows of {what}, one expected")
    return found[0]


def clock_launch(rows, clocks):
    """Edge time, clock, edge, and the clock pin's arrival and slew, from a clock section."""
    row, description = rows[0]
    match = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", description)
    if not match or match.group(1) not in clocks:
        raise ParseError(f"clock section starts with '{description}'")
    clock, edge = match.groups()
    port = clocks[clock]["port"]
    pin, _ = find_row(rows, lambda text: re.fullmatch(rf"[v^] {re.escape(port)} \(in\)", text) is not None,
                      f"clock pin {port}")
    return {"time": row["Time"], "clock": clock, "edge": edge,
            "pin": pin["Time"] - row["Time"], "slew": pin["Slew"]}


def input_figure(path, port, side, facts):
    """Setup or hold requirement of the pin against its clock pin, with its conditions."""
    rows, required = path["rows"], path["required"]
    start, _ = find_row(rows, lambda text: text in (f"^ {port} (in)", f"v {port} (in)"), f"input {port}")
    arrival = rows[-1][0]["Time"]
    data = arrival - start["Time"]
    figure = {"clock": path["end_clock"], "data_slew": start["Slew"]}
    if path["end_clock"] not in facts["clock"]:
        raise ParseError(f"{port}: endpoint clock {path['end_clock']} is not among the clocks")
    if required[0][1] in ("max_delay", "min_delay"):
        # A delay bound that ignores latency counts from an ideal edge at the clock pin. Between
        # two clocks it bounds the time from the launching edge, which no check against the
        # capturing clock can hold.
        if side != "max" or required[0][1] != "max_delay":
            raise ParseError(f"{port}: {required[0][1]} on a {side} path is not read")
        check, _ = find_row(required, lambda text: text == "library setup time", "library setup time")
        bound = required[0][0]["Delay"]
        figure.update(clock_edge="rise", clock_slew=None, bound=bound)
        if path["start_clock"] != path["end_clock"]:
            figure.update(value=None, unheld=f"max_delay {bound:.0f} ps from {path['start_clock']}")
        else:
            period = facts["clock"][path["end_clock"]]["period"]
            figure["value"] = data - check["Delay"] - bound + period
        return figure
    capture = clock_launch(required, facts["clock"])
    cut = [number for number, (_, text) in enumerate(required) if text == "clock uncertainty"]
    if len(cut) != 1 or cut[0] < 1:
        raise ParseError(f"{port}: no clock uncertainty row")
    sink = required[cut[0] - 1][0]["Time"] - capture["time"]
    pessimism, _ = find_row(required, lambda text: text == "clock reconvergence pessimism", "pessimism removal")
    if pessimism["Delay"] != 0.0:
        raise ParseError(f"{port}: pessimism removal of {pessimism['Delay']} ps on an input path")
    library = "library setup time" if side == "max" else "library hold time"
    check, _ = find_row(required, lambda text: text == library, library)
    latency = sink - capture["pin"]
    if side == "max":
        value = data - latency - check["Delay"]
    else:
        value = latency + check["Delay"] - data
    figure.update(value=value, clock_edge=capture["edge"], clock_slew=capture["slew"])
    return figure


def output_figure(path, port, side, arrival, facts):
    """Clock-to-output delay from the clock pin, with the clock pin's slew and the load."""
    rows = path["rows"]
    launch = clock_launch(rows, facts["clock"])
    if launch["clock"] != path["start_clock"]:
        raise ParseError(f"{port}: launch clock {launch['clock']} differs from {path['start_clock']}")
    numbers_at = [number for number, (_, text) in enumerate(rows) if text in (f"^ {port} (out)", f"v {port} (out)")]
    if len(numbers_at) != 1 or numbers_at[0] < 1 or "Cap" not in rows[numbers_at[0] - 1][0]:
        raise ParseError(f"{port}: no driver row with a load before the port")
    reported = rows[numbers_at[0]][0]["Time"]
    # The timer keeps times in single precision and a report adds up its path again, so the two
    # readings of one arrival can differ by a few 1e-4 ps.
    if (side == "max" and arrival < reported - SUM_ROUNDING) or (side == "min" and arrival > reported + SUM_ROUNDING):
        raise ParseError(f"{port}: {side} arrival {arrival} is not the extreme of its worst path ({reported})")
    return {"clock": launch["clock"], "clock_edge": launch["edge"], "clock_slew": launch["slew"],
            "load": rows[numbers_at[0] - 1][0]["Cap"], "value": arrival - launch["time"] - launch["pin"]}


def worse(new, old, check):
    """Whether new is the worse figure: the larger requirement or delay, the smaller early delay."""
    if old["value"] is None:
        return False
    if new["value"] is None:
        return True
    return new["value"] < old["value"] if check == "min" else new["value"] > old["value"]


def block_arcs(facts, sections):
    """Each (port, clock, check, edge) with its worst figure."""
    arcs = {}
    for (kind, port, edge, side), section in sections.items():
        for path in section["paths"]:
            if path.get("type") != side:
                raise ParseError(f"{port}: a {path.get('type')} path in the {side} section")
            try:
                if kind == "input":
                    figure = input_figure(path, port, side, facts)
                    check = "setup" if side == "max" else "hold"
                else:
                    figure = output_figure(path, port, side, section["arrival"], facts)
                    check = side
            except ParseError as error:
                raise ParseError(f"{kind} {port} {edge} {side}: {error}")
            times = [row["Time"] for row, _ in path["rows"] + path["required"] if "Time" in row]
            figure["magnitude"] = max(abs(time) for time in times) if times else 0.0
            key = (port, figure["clock"], check, edge)
            if key not in arcs or worse(figure, arcs[key], check):
                arcs[key] = figure
    return arcs


# ---------------------------------------------------------------- ports


PORT_CLASSES = (("timed", "timed"), ("left out", "left out"), ("constant", "held by case analysis"),
                ("no endpoint", "inputs that reach no timing endpoint"),
                ("no arrival", "outputs that no timed path reaches"), ("clock", "clocks"))


def port_classes(view_ports, sections, facts, constraints):
    """Each port's class, and why any port is not accounted for."""
    clocks = {clock["port"] for clock in facts["clock"].values()}
    block_ports = {}
    for (kind, port, edge, side), section in sections.items():
        block_ports.setdefault(port, {"kind": kind, "sections": {}})["sections"][(edge, side)] = section

    misses = [f"{port} is in the view, not in the block's report"
              for port in sorted(set(view_ports) - clocks - set(block_ports))]
    misses += [f"{port} is in the block's report, not in the view"
               for port in sorted(set(block_ports) - set(view_ports))]
    misses += [f"{port} is listed as left out, but no false path from it stands in the constraints"
               for port in sorted(set(LEFT_OUT) - constraints["cut"])]
    misses += [f"{port} is cut by a false path in the constraints, but not listed as left out"
               for port in sorted(constraints["cut"] - set(LEFT_OUT))]

    classes = {}
    for port in sorted(set(view_ports) & (set(block_ports) | clocks)):
        if port in clocks:
            classes[port] = "clock"
            continue
        entry = block_ports[port]
        direction = view_ports[port]["direction"]
        timings = view_ports[port]["timings"]
        if len(entry["sections"]) != 4:
            raise ParseError(f"{port}: {len(entry['sections'])} sections in the block's report, four expected")
        if direction != entry["kind"]:
            misses.append(f"{port} is an {direction} in the view, an {entry['kind']} in the block")
            continue
        timed = any(section["paths"] for section in entry["sections"].values())
        unreached = all(section["arrival"] == float("-inf" if side == "max" else "inf")
                        for (_, side), section in entry["sections"].items())
        external = constraints["input_delay" if direction == "input" else "output_delay"].get(port, set())

        if port in LEFT_OUT:
            classes[port] = "left out"
            if timings:
                misses.append(f"{port} is left out ({LEFT_OUT[port]}), yet the view holds "
                              f"{timings} timing group{'s' if timings > 1 else ''} for it")
            if timed:
                misses.append(f"{port} is left out, yet the block times paths from it")
            continue
        if timed:
            classes[port] = "timed"
            continue
        if direction == "input" and port in constraints["constant"]:
            classes[port] = "constant"
        elif direction == "input" and external == {"max", "min"}:
            classes[port] = "no endpoint"
        elif direction == "output" and external == {"max", "min"} and unreached:
            classes[port] = "no arrival"
        else:
            misses.append(f"{port} has no path in the block, and neither a constant nor its external delays "
                          f"explain it")
            continue
        if timings:
            misses.append(f"{port} has no path in the block, yet the view holds "
                          f"{timings} timing group{'s' if timings > 1 else ''} for it")
    return classes, misses


def smallest_slack(sections):
    """The block's smallest port slack and where it stands."""
    labels = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "output max",
              ("output", "min"): "output min"}
    found = [(path["slack"], f"{labels[(kind, side)]} {edge} of {port}")
             for (kind, port, edge, side), section in sections.items() for path in section["paths"]]
    if not found:
        raise ParseError("the block's report holds no path")
    return min(found)


# ---------------------------------------------------------------- comparison


KINDS = (("setup", "setup"), ("hold", "hold"), ("max", "clock to output, max"), ("min", "clock to output, min"))


def compare(view, block, derates):
    """A row for each arc on both sides, and the arcs not matched."""
    rows = []
    alone = []

    # A delay bound that ignores latency has no clock path, so it takes the clock pin's slew of
    # the setup checks of its clock.
    setup_slews = {}
    for (_, clock, check, _), figure in block.items():
        if check == "setup" and figure["clock_slew"] is not None:
            setup_slews.setdefault(clock, set()).add(figure["clock_slew"])

    for key in sorted(set(view) | set(block)):
        port, clock, check, edge = key
        if key not in view:
            alone.append(f"{check} {edge} of {port} to {clock} is in the block, not in the view")
            continue
        if key not in block:
            alone.append(f"{check} {edge} of {port} to {clock} is in the view, not in the block")
            continue
        table, figure = view[key], block[key]
        if table["clock_edge"] != {"rise": "rising", "fall": "falling"}[figure["clock_edge"]]:
            alone.append(f"{check} {edge} of {port} is {table['clock_edge']} in the view, "
                         f"{figure['clock_edge']} in the block")
            continue
        if figure["value"] is None:
            alone.append(f"{check} {edge} of {port} to {clock}: the block bounds it by {figure['unheld']}, "
                         f"which no {check} arc holds")
            continue
        clock_slew = figure["clock_slew"]
        if clock_slew is None:
            if len(setup_slews.get(clock, ())) != 1:
                raise ParseError(f"{port}: no single clock pin slew of {clock} to look its bound up at")
            clock_slew = next(iter(setup_slews[clock]))
        point = []
        for variable, _ in table["axes"]:
            if variable in ("related_pin_transition", "input_net_transition"):
                point.append(clock_slew)
            elif variable == "constrained_pin_transition":
                point.append(figure["data_slew"])
            elif variable == "total_output_net_capacitance":
                point.append(figure["load"])
            else:
                raise ParseError(f"line {table['line']}: table axis {variable} is not read")
        try:
            value, bound = lookup(table, point)
        except ParseError as error:
            raise ParseError(f"{check} {edge} of {port}: {error}")

        # The top times the view as one cell among its own, so it derates the view's delays by its
        # cell derates and leaves the view's checks as they are. The layout tool wrote the block's
        # derates into the checks and none into the delays, so the delays are taken here at the
        # block's cell derates, which the top must also apply to the instance.
        scale = {"max": derates["late"], "min": derates["early"]}.get(check, 1.0)
        value, bound = value * scale, bound * scale
        arithmetic = max(SUM_ROUNDING, FLOAT_STEPS * FLOAT_EPSILON * figure["magnitude"])
        tolerance = table["rounding"] * scale + READINGS * 0.5 * 10.0 ** -REPORT_DIGITS + arithmetic + bound
        difference = value - figure["value"]
        rows.append({"key": key, "view": value, "block": figure["value"], "difference": difference,
                     "pessimism": -difference if check == "min" else difference,
                     "tolerance": tolerance, "bound": bound})
    return rows, alone


def arc_name(row):
    port, clock, check, edge = row["key"]
    return f"{check} {edge} of {port} to {clock}"


def main():
    parser = argparse.ArgumentParser(description="Timing view arcs against the block's own port timing")
    parser.add_argument("--corner", required=True, help="corner name, as the block report gives it")
    parser.add_argument("--view", required=True, help="Liberty timing view of the block")
    parser.add_argument("--block", required=True, help="port timing report of the block's own session")
    parser.add_argument("--constraints", required=True, help="constraints as the block's session timed them")
    parser.add_argument("--out", required=True, help="comparison table to write")
    parser.add_argument("--show", type=int, default=10, help="differences listed")
    args = parser.parse_args()

    try:
        view, others, view_ports = read_view(args.view, args.corner)
        facts, sections = read_block(args.block)
        if facts["corner"] != args.corner:
            raise ParseError(f"{args.block} is of corner {facts['corner']}, not {args.corner}")
        block = block_arcs(facts, sections)
        constraints = read_constraints(args.constraints)
        classes, port_misses = port_classes(view_ports, sections, facts, constraints)
        slack, slack_at = smallest_slack(sections)
        rows, alone = compare(view, block, constraints["derates"])
    except (ParseError, KeyError, IndexError, ValueError) as error:
        reason = error if isinstance(error, ParseError) else f"cannot read the inputs ({type(error).__name__} {error})"
        closing = f"{TOOL} {args.corner}: FAIL, {reason}"
        with open(args.out, "w") as handle:
            handle.write(closing + "\n")
        print(closing)
        return 1

    budget = max(0.0, BUDGET_SHARE * slack)
    if slack <= 0.0:
        port_misses.append(f"the block's smallest port slack is {slack:.2f} ps ({slack_at}), which leaves "
                           f"no budget")
    for row in rows:
        if row["pessimism"] < 0.0:
            row.update(side="optimistic", limit=row["tolerance"])
        else:
            row.update(side="pessimistic" if row["pessimism"] > 0.0 else "equal", limit=budget)
        row["over"] = abs(row["pessimism"]) - row["limit"]
    beyond = sorted((row for row in rows if row["over"] > 0.0), key=lambda row: -row["over"])

    derates = constraints["derates"]
    lines = [f"Timing view {args.view} against the block's own timing of {facts['stage']} "
             f"({args.block}), derates as {facts['derates']}, in ps",
             f"The view's clock-to-output delays are taken at the block's cell derates, early {derates['early']:g} "
             f"and late {derates['late']:g}.", ""]

    counts = [f"{list(classes.values()).count(name)} {label}" for name, label in PORT_CLASSES]
    lines.append(f"Ports: {len(view_ports)} in the view, " + ", ".join(counts))
    for reason in sorted(set(LEFT_OUT.values())):
        names = " and ".join(port for port in LEFT_OUT if LEFT_OUT[port] == reason)
        lines.append(f"Left out: {names}, {reason}")
    if rows:
        widest = max(rows, key=lambda row: row["bound"])
        rounding = max(row["tolerance"] - row["bound"] for row in rows)
        port, _, check, edge = widest["key"]
        lines.append(f"Optimistic tolerance: up to {rounding:.4f} ps of rounding and arithmetic, and the interpolation bound of each "
                     f"arc, up to {widest['bound']:.3f} ps ({check} {edge} of {port})")
    lines.append(f"Pessimistic budget: {budget:.3f} ps, a tenth of the block's smallest port slack of "
                 f"{slack:.2f} ps ({slack_at})")
    lines.append("")

    row_format = "  {:<22} {:>5} {:>11} {:>7} {:>8} {:>12} {:>7} {:>8}"
    lines.append(row_format.format("arc", "count", "optimistic", "beyond", "worst",
                                   "pessimistic", "beyond", "worst"))
    for check, label in KINDS + ((None, "all"),):
        chosen = [row for row in rows if check in (None, row["key"][2])]
        sides = []
        for side in ("optimistic", "pessimistic"):
            found = [row for row in chosen if row["side"] == side]
            worst = f"{max(abs(row['pessimism']) for row in found):.2f}" if found else "-"
            sides += [len(found), sum(1 for row in found if row["over"] > 0.0), worst]
        lines.append(row_format.format(label, len(chosen), *sides))
    for side, limit in (("optimistic", "a tolerance"), ("pessimistic", "the budget")):
        found = [row for row in rows if row["side"] == side]
        if found:
            worst = max(found, key=lambda row: abs(row["pessimism"]))
            lines.append(f"  Worst {side + ':':<12} {abs(worst['pessimism']):.4f} ps against {limit} of "
                         f"{worst['limit']:.4f} ps, {arc_name(worst)}")
    lines.append(f"  {others} arcs of the clock pins (pulse width, period, tree paths) are not compared")

    found = [f"MISS  {args.corner}: {arc_name(row)}: view {row['view']:.2f}, block {row['block']:.2f}, "
             f"{row['side']} by {abs(row['pessimism']):.2f} ps over "
             f"{'the budget of ' if row['side'] == 'pessimistic' else ''}{row['limit']:.3f}"
             for row in beyond]
    found += [f"MISS  {args.corner}: {text}" for text in port_misses + alone]
    verdict = "FAIL" if found or not rows else "PASS"
    late = sum(1 for row in beyond if row["side"] == "pessimistic")
    closing = (f"{TOOL} {args.corner}: {verdict}, {len(rows)} arcs compared, {len(beyond) - late} optimistic "
               f"beyond tolerance, {late} pessimistic beyond {budget:.3f} ps, "
               f"{len(port_misses) + len(alone)} not matched")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + [""] + found + [closing]) + "\n")
        handle.write("\nport\tclass\n")
        for port, name in sorted(classes.items()):
            if name != "timed":
                handle.write(f"{port}\t{name}\n")
        handle.write("\nport\tclock\tcheck\tedge\tview\tblock\tpessimism\ttolerance\n")
        for row in rows:
            port, clock, check, edge = row["key"]
            handle.write(f"{port}\t{clock}\t{check}\t{edge}\t{row['view']:.4f}\t{row['block']:.4f}\t"
                         f"{row['pessimism']:.4f}\t{row['tolerance']:.4f}\n")

    shown = found[:args.show]
    if len(found) > args.show:
        shown.append(f"MISS  {args.corner}: {len(found) - args.show} more in {args.out}")
    sys.stdout.write("\n".join(lines + [""] + shown + [closing]) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
