#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_hold_buffers.py : hold buffer area against standard-cell area
# ---------------------------------------------------------------------------

import argparse
import re
import sys

from layout_cells import fail, is_logic, read_components, read_masters

TOOL = "check-hold-buffers"

# The router's hold repair names every buffer that it inserts hold<N>, and no other step uses
# that name. Standard-cell area counts every cell but taps, fill and decap; macros are left out.
HOLD_BUFFER = re.compile(r"^hold\d+$")

parser = argparse.ArgumentParser(description="hold buffer area of a routed DEF")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--limit", type=float, default=10.0, help="hold buffer area below this percent")
parser.add_argument("--unrouted", action="store_true", help="take a DEF from before routing, as an estimate")
parser.add_argument("lefs", nargs="+", help="cell and macro LEFs")
arguments = parser.parse_args()

masters = read_masters(TOOL, arguments.lefs)
components, routed = read_components(TOOL, arguments.def_file)
if not routed and not arguments.unrouted:
    fail(TOOL, f"{arguments.def_file} carries no routed signal wires")

cell_area = 0.0
hold_area = 0.0
holds = {}
for name, master in components:
    if master not in masters:
        fail(TOOL, f"{name} is a {master}, which no LEF holds")
    if not is_logic(masters[master]):
        continue
    area = masters[master]["area"]
    cell_area += area
    if HOLD_BUFFER.match(name):
        if not master.startswith(("BUF", "HB")):
            fail(TOOL, f"{name} is named as a hold buffer but is a {master}")
        hold_area += area
        holds[master] = holds.get(master, 0) + 1

if cell_area == 0.0:
    fail(TOOL, "the DEF holds no standard cells")
share = 100.0 * hold_area / cell_area

print(f"{TOOL}: {arguments.def_file} ({'routed' if routed else 'not routed, an estimate'})")
for master in sorted(holds):
    print(f"  {master:<24} {holds[master]:6d}")
print(f"  {sum(holds.values())} hold buffers, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area")
if share >= arguments.limit:
    print(f"{TOOL}: FAIL, hold buffers {share:.2f} % of cell area, under {arguments.limit:.0f} % needed")
    sys.exit(1)
print(f"{TOOL}: PASS, hold buffers {share:.2f} % of cell area, under {arguments.limit:.0f} %")
