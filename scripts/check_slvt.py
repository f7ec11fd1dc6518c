#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slvt.py : SLVT share of the standard cells
# ---------------------------------------------------------------------------

import argparse
import sys

from layout_cells import fail, is_logic, read_components, read_masters

TOOL = "check-slvt"

# Every standard cell counts once, taps, fill and decap aside. A cell is SLVT when its master
# ends in _SL.
parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a DEF")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--limit", type=float, default=32.0, help="most SLVT share in percent")
parser.add_argument("lefs", nargs="+", help="cell and macro LEFs")
arguments = parser.parse_args()

masters = read_masters(TOOL, arguments.lefs)
components, routed = read_components(TOOL, arguments.def_file)

counts = {}
for name, master in components:
    if master not in masters:
        fail(TOOL, f"{name} is a {master}, which no LEF holds")
    if not is_logic(masters[master]):
        continue
    flavour = master.rsplit("_", 1)[-1]
    counts[flavour] = counts.get(flavour, 0) + 1

cells = sum(counts.values())
if cells == 0:
    fail(TOOL, "the DEF holds no standard cells")
share = 100.0 * counts.get("SL", 0) / cells

print(f"{TOOL}: {arguments.def_file} ({'routed' if routed else 'not routed'})")
for flavour in sorted(counts):
    print(f"  {flavour:<4} {counts[flavour]:7d}  {100.0 * counts[flavour] / cells:5.1f} %")
print(f"  all  {cells:7d}  standard cells, taps, fill and decap aside")
if share > arguments.limit:
    print(f"{TOOL}: FAIL, SLVT share {share:.1f} % over {arguments.limit:.0f} %")
    sys.exit(1)
print(f"{TOOL}: PASS, SLVT share {share:.1f} % within {arguments.limit:.0f} %")
