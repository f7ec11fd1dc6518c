# ---------------------------------------------------------------------------
# setup_paths.py : worst setup paths of two sign-off runs compared
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

SLACK_FIELDS = 7


def fail(message):
    print(f"setup-paths: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


# ---------------------------------------------------------------- timing table
# Each slack row holds side, check, port flag, slack in ns, end pin and start pin. An end has a row
# for each path group that reaches it, and the lowest is its slack.
def read_slacks(path):
    slacks = {}
    worst = None
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != SLACK_FIELDS:
                    fail(f"{path}:{number}: {len(fields)} fields, {SLACK_FIELDS} expected")
                if fields[1] != "max":
                    continue
                try:
                    slack = float(fields[4]) * 1000
                except ValueError:
                    fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
                slacks.setdefault(fields[5], []).append((slack, fields[6]))
            elif fields[:2] == ["worst", "max"]:
                worst = float(fields[2]) * 1000
    if not slacks:
        fail(f"{path} has no setup slack")
    if worst is None:
        fail(f"{path} has no worst setup slack")
    for rows in slacks.values():
        rows.sort()
    lowest = min(rows[0][0] for rows in slacks.values())
    if abs(lowest - worst) > 0.001:
        fail(f"{path}: worst setup slack {worst:.3f} ps, but its lowest end has {lowest:.3f} ps")
    return slacks


# ---------------------------------------------------------------- path reports
# Full clock-expanded paths in ns. Hold buffers are the instances that layout repair names hold*.
# A path under a max_delay exception has no clock edges, so only its slack is compared.
HOLD_BUFFER = re.compile(r"^hold\d+/")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")


def parse_row(line):
    words = line.split()
    numbers = []
    for word in words:
        try:
            numbers.append(float(word) * 1000)
        except ValueError:
            break
    rest = words[len(numbers):]
    if not numbers or not rest:
        return None
    if rest[0] in ("^", "v"):
        rest = rest[1:]
    return (numbers[-2] if len(numbers) > 1 else None), numbers[-1], " ".join(rest)


def pin_of(description):
    return description.split(" (")[0]


def first(rows, begin, end, test):
    return next((i for i in range(begin, end) if test(rows[i][2])), None)


def parse_path(text, source):
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    rows = [row for row in map(parse_row, text.splitlines()) if row]
    slack = next((row[1] for row in rows if row[2].startswith("slack (")), None)
    arrival_at = first(rows, 0, len(rows), lambda text: text == "data arrival time")
    if slack is None or arrival_at is None:
        fail(f"{source}: the path from {start} has no slack or no arrival")
    end_pin = pin_of(rows[arrival_at - 1][2])
    edges = [i for i, row in enumerate(rows) if EDGE.match(row[2])]
    if len(edges) != 2:
        return {"end": end_pin, "slack": slack}

    # Launch: the clock pin of the start, or the reference pin ahead of an input's external delay.
    external = first(rows, edges[0], arrival_at, lambda text: text == "input external delay")
    if external is not None:
        launch_at, data_from = external - 1, external + 1
    else:
        launch_at = first(rows, edges[0], arrival_at, lambda text: text.startswith(start + "/"))
        if launch_at is None:
            fail(f"{source}: the path to {end_pin} never reaches its start {start}")
        data_from = launch_at + 1
    edge = rows[edges[0]][1]
    launch = rows[launch_at][1] - edge
    data_rows = rows[data_from:arrival_at]

    # Capture: the clock pin of the end, or the reference pin ahead of an output's external delay.
    instance = end_pin.rsplit("/", 1)[0]
    capture_at = first(rows, edges[1], len(rows), lambda text: text.startswith(instance + "/"))
    if capture_at is None:
        external = first(rows, edges[1], len(rows), lambda text: text == "output external delay")
        capture_at = None if external is None else external - 1
    if capture_at is None:
        fail(f"{source}: the path to {end_pin} has no capture clock pin")
    checks = {row[2]: row[0] or 0.0 for row in rows[capture_at:]}
    holds = [row[0] for row in data_rows if HOLD_BUFFER.match(row[2])]
    return {
        "start": pin_of(data_rows[0][2]) if data_rows else start,
        "end": end_pin,
        "slack": slack,
        "launch": launch,
        "capture": rows[capture_at][1] - rows[edges[1]][1],
        "data": rows[arrival_at][1] - edge - launch,
        "hold_count": len(holds),
        "hold_delay": sum(holds),
        "setup": -checks.get("library setup time", 0.0),
        "margin": checks.get("clock uncertainty", 0.0) + checks.get("clock reconvergence pessimism", 0.0),
    }


def read_paths(paths, slacks, tolerance):
    found = {}
    for path in paths:
        blocks = re.split(r"(?m)^(?=Startpoint: )", open(need(path)).read())
        for block in blocks:
            if not block.startswith("Startpoint: ") or "Path Type: max" not in block:
                continue
            report = parse_path(block, path)
            if report["end"] not in slacks:
                fail(f"{path}: {report['end']} has no setup slack in the timing table")
            table = [slack for slack, _ in slacks[report["end"]]]
            if min(abs(report["slack"] - slack) for slack in table) > tolerance:
                fail(f"{os.path.basename(path)}: slack of {report['end']} is {report['slack']:.1f} ps, "
                     f"sta.tsv has {' or '.join(f'{slack:.1f}' for slack in table)} ps")
            if "launch" in report:
                found.setdefault(report["end"], report)
    return found


# ---------------------------------------------------------------- placement
def read_places(path, names):
    places = {}
    section = None
    pin = None
    with open(need(path)) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if name in names and "(" in words:
                    at = words.index("(")
                    places[name] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                if pin in names and "PLACED" in words:
                    at = words.index("PLACED")
                    places[pin] = (int(words[at + 2]), int(words[at + 3]))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                places["@units"] = int(words[3])
    missing = sorted(names - set(places))
    if missing:
        fail(f"{path} does not place {', '.join(missing[:3])}")
    return places


def place_key(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def distance(places, one, other):
    (x1, y1), (x2, y2) = places[one], places[other]
    return (abs(x1 - x2) + abs(y1 - y2)) / places["@units"]


# ---------------------------------------------------------------- run
class Run:
    def __init__(self, label, folder, mode, corner, extra, tolerance):
        self.label = label
        timing = os.path.join(folder, "timing", mode, corner)
        self.slacks = read_slacks(os.path.join(timing, "sta.tsv"))
        self.paths = read_paths([os.path.join(timing, "setup.rpt")] + extra, self.slacks, tolerance)
        self.layout = os.path.join(folder, "layout", "final.def")

    # The path report of an end, if it is the end's worst path.
    def path(self, end, tolerance):
        found = self.paths.get(end)
        if found is None or abs(found["slack"] - self.slacks[end][0][0]) > tolerance:
            return None
        return found

    def worst(self, count):
        return sorted(self.slacks, key=lambda end: self.slacks[end][0][0])[:count]


def cell(value, form="{:.1f}"):
    return "-" if value is None else form.format(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off run folder of the earlier release")
    parser.add_argument("after", help="sign-off run folder of the later release")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--paths-before", nargs="*", default=[])
    parser.add_argument("--paths-after", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps between a path and the table")
    args = parser.parse_args()

    runs = [Run("before", args.before, args.mode, args.corner, args.paths_before, args.tolerance),
            Run("after", args.after, args.mode, args.corner, args.paths_after, args.tolerance)]
    ends = []
    for run in runs:
        ends += [end for end in run.worst(args.count) if end not in ends]

    # The places of every start and end, in both layouts.
    names = {place_key(end) for end in ends}
    for run in runs:
        names |= {place_key(run.slacks[end][0][1]) for end in ends if end in run.slacks}
    for run in runs:
        run.places = read_places(run.layout, names)

    # ------------------------------------------------------------ worst ends of each run
    for run, other in zip(runs, runs[::-1]):
        print(f"{args.count} worst setup ends of {run.label} ({args.mode} {args.corner}), times in ps, distance in um")
        print(f"{'rank':>4}  {'slack':>6} {other.label:>7}  {'holds':>5} {'hold ps':>7}  {'launch':>6} "
              f"{'capture':>7} {'skew':>5}  {'setup':>5}  {'um':>5}  start -> end")
        for rank, end in enumerate(run.worst(args.count), 1):
            slack, start = run.slacks[end][0]
            path = run.path(end, args.tolerance)
            there = other.slacks[end][0][0] if end in other.slacks else None
            skew = None if path is None else path["capture"] - path["launch"]
            span = distance(run.places, place_key(start), place_key(end))
            print(f"{rank:>4}  {slack:6.1f} {cell(there):>7}  "
                  f"{cell(path and path['hold_count'], '{:d}'):>5} {cell(path and path['hold_delay']):>7}  "
                  f"{cell(path and path['launch']):>6} {cell(path and path['capture']):>7} {cell(skew):>5}  "
                  f"{cell(path and path['setup']):>5}  {span:5.1f}  {start} -> {end}")
        print()

    # ------------------------------------------------------------ change per end
    print("change from before to after, ps (slack = capture - launch - data - setup + margin)")
    print(f"{'slack':>6} {'data':>6} {'holds':>6} {'launch':>6} {'capture':>7} {'setup':>6} {'margin':>6}  "
          f"{'start um':>8} {'end um':>6}  end")
    for end in ends:
        earlier, later = (run.path(end, args.tolerance) for run in runs)
        if earlier is None or later is None:
            print(f"{'-':>6}  no path report in {'before' if earlier is None else 'after'}: {end}")
            continue
        change = {key: later[key] - earlier[key] for key in ("slack", "data", "hold_delay", "launch", "capture",
                                                             "setup", "margin")}
        same_start = earlier["start"] == later["start"]
        moved = [moved_by(runs, place_key(earlier["start"])) if same_start else None, moved_by(runs, place_key(end))]
        print(f"{change['slack']:6.1f} {change['data']:6.1f} {change['hold_delay']:6.1f} {change['launch']:6.1f} "
              f"{change['capture']:7.1f} {change['setup']:6.1f} {change['margin']:6.1f}  "
              f"{cell(moved[0]):>8} {cell(moved[1]):>6}  {end}")
    print()
    worst = [min(rows[0][0] for rows in run.slacks.values()) for run in runs]
    print(f"setup-paths: worst setup {worst[0]:.1f} ps before, {worst[1]:.1f} ps after, "
          f"{len(ends)} ends compared")


def moved_by(runs, name):
    earlier, later = (run.places.get(name) for run in runs)
    if earlier is None or later is None:
        return None
    return (abs(earlier[0] - later[0]) + abs(earlier[1] - later[1])) / runs[0].places["@units"]


if __name__ == "__main__":
    main()
