#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_fault.py
# RTL copy with one of the one-line faults that the bench must catch
# ----------------------------------------------------------------------------
"""Copies an RTL folder and changes one line in it.

capture_clear: CAPTURE_STATUS clears its flags in every cycle but the one
of its own write, with the write data held from the last clk_core access,
instead of at its own write alone.

steer_request: the steering engine's coefficient write request loses its
reset, so a reset in the write phase of an update leaves it standing."""

import argparse
import pathlib
import shutil
import sys

FAULTS = {
    "capture_clear": (
        "dbf_capture.sv",
        "      if (access && bus_we && bus_addr == ADDR_STATUS)\n",
        "      if (!(access && bus_we && bus_addr == ADDR_STATUS))\n",
    ),
    "steer_request": (
        "dbf_steering.sv",
        "      st_wr_req <= 1'b0;\n",
        "      ;\n",
    ),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("rtl")
parser.add_argument("output")
args = parser.parse_args()

name, original, changed = FAULTS[args.fault]
source = pathlib.Path(args.rtl)
target = pathlib.Path(args.output)
if not (source / name).is_file():
    sys.exit(f"no {name} in {source}")
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

path = target / name
lines = path.read_text().splitlines(keepends=True)
hits = [index for index, line in enumerate(lines) if line == original]
if len(hits) != 1:
    sys.exit(f"{len(hits)} lines '{original.strip()}' in {source / name}, expected one")
lines[hits[0]] = changed
path.write_text("".join(lines))
print(f"{args.fault}: line {hits[0] + 1} of {name} changed to '{changed.strip()}'")
