#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_estimate.py : optimism of a hold estimate against a reference
# ---------------------------------------------------------------------------

import argparse
import glob
import sys

TOOL = "hold-estimate"


def fail(message):
    print(f"{TOOL}: FAIL, {message}")
    sys.exit(1)


# A table of the estimate session: comment lines, a header, then pin and slack in ps.
def read_estimate(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not header:
            if line != "endpoint\tslack_ps":
                fail(f"{path}:{number}: header 'endpoint<TAB>slack_ps' expected")
            header = True
            continue
        fields = line.split("\t")
        try:
            slacks[fields[0].replace("\\", "")] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unreadable line '{line}'")
    if not slacks:
        fail(f"{path} holds no pins")
    return slacks


# The sign-off run's own timing tables give each pin's hold slack in ns, per mode and corner.
def read_signoff(folder):
    slacks = {}
    paths = [path for path in glob.glob(f"{folder}/timing/*/*/sta.tsv") if "/TT/" not in path]
    if not paths:
        fail(f"no slow or fast timing table under {folder}/timing")
    for path in paths:
        for number, line in enumerate(open(path), 1):
            if not line.startswith("slack\tmin\thold\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                pin = fields[5].replace("\\", "")
                slack = float(fields[4]) * 1000.0
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable hold slack line")
            slacks[pin] = min(slacks.get(pin, slack), slack)
    if not slacks:
        fail(f"no hold slack line in the timing tables under {folder}/timing")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="optimism of a hold estimate against a reference")
    parser.add_argument("estimate", help="slack table of the estimate")
    parser.add_argument("reference", help="slack table of the reference, or a sign-off run's folder with --signoff")
    parser.add_argument("--signoff", action="store_true", help="the reference is a sign-off run's folder")
    parser.add_argument("--window", choices=["estimate", "reference"], default="reference",
                        help="side whose slack selects the pins")
    parser.add_argument("--low", type=float, default=-1e9)
    parser.add_argument("--high", type=float, default=30.0)
    arguments = parser.parse_args()

    estimate = read_estimate(arguments.estimate)
    reference = read_signoff(arguments.reference) if arguments.signoff else read_estimate(arguments.reference)
    missing = [pin for pin in estimate if pin not in reference]
    if len(missing) > len(estimate) // 100:
        fail(f"{len(missing)} of {len(estimate)} pins of the estimate are not in the reference, such as {missing[0]}")

    side = estimate if arguments.window == "estimate" else reference
    optimism = sorted(estimate[pin] - reference[pin] for pin in estimate
                      if pin in reference and arguments.low <= side[pin] < arguments.high)
    if not optimism:
        fail("no pin lies in the window")
    count = len(optimism)

    def quantile(share):
        return optimism[min(count - 1, int(share * count))]

    print(f"{TOOL}: {arguments.estimate} against {arguments.reference}, {count} pins with the "
          f"{arguments.window} slack in [{arguments.low:g}, {arguments.high:g}) ps")
    print(f"  optimism p50 {quantile(0.5):.2f}  p90 {quantile(0.9):.2f}  p99 {quantile(0.99):.2f}  "
          f"p99.9 {quantile(0.999):.2f}  max {optimism[-1]:.2f} ps")


if __name__ == "__main__":
    main()
