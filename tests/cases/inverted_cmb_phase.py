#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inverted_cmb_phase.py
# Netlist copy with the cmb_phase flop's data inverted
# ----------------------------------------------------------------------------
"""Puts an inverter in front of the D pin of the cmb_phase register, so that
cmb_phase is high in the cycles that end without a clk_div2 rise and the
divider-sync simulation must fail on cmb_phase."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", default="u_clocks.cmb_phase_reg")
args = parser.parse_args()

with open(args.netlist) as source:
    lines = source.readlines()

header = re.compile(r"^(\s*)\w+\s+\\" + re.escape(args.instance) + r"\s")
starts = [index for index, line in enumerate(lines) if header.match(line)]
if len(starts) != 1:
    sys.exit(f"{len(starts)} instances {args.instance} in {args.netlist}, expected one")

start = starts[0]
end = start
while not lines[end].rstrip().endswith(");"):
    end += 1
body = "".join(lines[start:end + 1])
pins = re.findall(r"\.D\(([^()]+)\)", body)
if len(pins) != 1:
    sys.exit(f"{args.instance} has {len(pins)} D pins")

data = pins[0].strip()
indent = header.match(lines[start]).group(1)
inverter = (f"{indent}wire divsync_case_d;\n"
            f"{indent}INVx1_ASAP7_75t_R divsync_case_inv (.A({pins[0]}),\n"
            f"{indent}    .Y(divsync_case_d));\n")
lines[start:end + 1] = [inverter, body.replace(f".D({pins[0]})", ".D(divsync_case_d)")]

with open(args.output, "w") as target:
    target.writelines(lines)
print(f"{args.output}: D of {args.instance} inverted, was {data}")
