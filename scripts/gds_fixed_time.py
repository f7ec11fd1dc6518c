# ---------------------------------------------------------------------------
# gds_fixed_time.py : rewrites a GDS without its write times
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds-fixed-time: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# ---------------------------------------------------------------- read
if not os.path.isfile(args.source) or os.path.getsize(args.source) == 0:
    fail(f"{args.source} is missing or empty")
layout = db.Layout()
try:
    layout.read(args.source)
except RuntimeError as error:
    fail(f"cannot read {args.source}: {error}")
if layout.cells() == 0:
    fail(f"{args.source} holds no cell")

# ---------------------------------------------------------------- write
# The stream writer's other options stay at their defaults, as the GDS was first written, so that
# only the library and structure times change (to zero).
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
partial = args.target + ".part"
layout.write(partial, options)
os.replace(partial, args.target)
print(f"gds-fixed-time: {layout.cells()} cells written to {args.target}")
