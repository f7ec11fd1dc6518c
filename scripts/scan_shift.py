#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan shift pattern and its check at scan_out
# ---------------------------------------------------------------------------

import argparse
import random
import sys


def fail(message):
    print(f"scan-shift: {message}")
    sys.exit(2)


# Each line of the chain report is "CHAIN DOMAIN NAME", with DOMAIN clk, ring_clk or lockup.
def read_chains(path, expected):
    flops = {}
    lockups = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("clk", "ring_clk", "lockup"):
            fail(f"{path}:{number}: unreadable line '{line}'")
        chain = int(fields[0])
        if fields[1] == "lockup":
            lockups[chain] = lockups.get(chain, 0) + 1
        else:
            flops[chain] = flops.get(chain, 0) + 1
    if sorted(flops) != list(range(expected)):
        fail(f"{path} holds chains {sorted(flops)}, {expected} expected")
    return flops, lockups


def read_hex(path, what):
    try:
        lines = open(path).read().split()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")
    try:
        return [int(line, 16) for line in lines]
    except ValueError:
        fail(f"{path}: the {what} holds a line that is not hex")


# ---------------------------------------------------------------- pattern
def write_pattern(arguments):
    flops, _ = read_chains(arguments.chains, arguments.count)
    cycles = max(flops.values()) + arguments.margin
    draw = random.Random(arguments.seed)
    with open(arguments.pattern, "w") as pattern:
        for _ in range(cycles):
            pattern.write(f"{draw.getrandbits(arguments.count):02x}\n")
    print(f"scan-shift: {cycles} cycles of pattern for chains of {min(flops.values())} to "
          f"{max(flops.values())} flops")


# ---------------------------------------------------------------- check
# Every SDFH drives its successor from QN, so a chain of L flops returns the bit shifted in
# L - 1 cycles before, inverted L times. A lockup latch adds neither a cycle nor an inversion.
def check_response(arguments):
    flops, lockups = read_chains(arguments.chains, arguments.count)
    pattern = read_hex(arguments.pattern, "pattern")
    response = read_hex(arguments.response, "response")
    if len(response) != len(pattern):
        fail(f"{len(response)} response cycles for {len(pattern)} pattern cycles")

    failed = 0
    print("chain  flops  lockups  compared  mismatches  first")
    for chain in range(arguments.count):
        length = flops[chain]
        compared = len(pattern) - length + 1
        if compared < arguments.margin:
            fail(f"chain {chain}: only {compared} cycles reach scan_out")
        mismatches = []
        for cycle in range(length - 1, len(pattern)):
            sent = (pattern[cycle - length + 1] >> chain) & 1
            seen = (response[cycle] >> chain) & 1
            if seen != sent ^ (length & 1):
                mismatches.append(cycle)
        first = mismatches[0] if mismatches else "-"
        print(f"{chain:5d}  {length:5d}  {lockups.get(chain, 0):7d}  {compared:8d}  {len(mismatches):10d}  {first}")
        if mismatches:
            print(f"MISS  chain {chain}: {len(mismatches)} of {compared} bits differ, first in cycle {first}")
            failed += 1

    total = sum(flops.values())
    if failed:
        print(f"scan-shift: FAIL, {failed} of {arguments.count} chains broken")
        sys.exit(1)
    print(f"scan-shift: PASS, {total} flops in {arguments.count} chains shift the pattern to scan_out")


def main():
    parser = argparse.ArgumentParser(description="scan shift pattern and check")
    parser.add_argument("step", choices=["pattern", "check"])
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--count", type=int, default=8, help="number of chains")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--response")
    parser.add_argument("--margin", type=int, default=200, help="cycles past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.step == "pattern":
        write_pattern(arguments)
    else:
        if not arguments.response:
            fail("check needs --response")
        check_response(arguments)


if __name__ == "__main__":
    main()
