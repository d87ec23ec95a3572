#!/usr/bin/env python3
# Netlist with one output inverted

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="s_ahb_hrdata[10]", help="output port whose driver is swapped")
args = parser.parse_args()

text = open(args.netlist).read()

# Find the buffer or inverter that drives the port
# Instances are written either as "CELL name (.A(a), .Y(y));" or with one pin a line.
swaps = {"BUF": "INVx1_ASAP7_75t_R", "INV": "BUFx2_ASAP7_75t_R"}
pattern = re.compile(r"^(\s*)((BUF|INV)x\w+)(\s+\S+\s*\()([^;]*?)\);", re.M | re.S)
driver = None
for match in pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(5), re.S))
    if pins.get("Y", "").replace(" ", "") == args.port:
        driver = match
        break
if driver is None:
    sys.exit(f"FAIL: no buffer or inverter drives {args.port} in {args.netlist}")

# Swap a buffer for an inverter or the other way round
new_cell = swaps[driver.group(3)]
text = text[:driver.start(2)] + new_cell + text[driver.end(2):]
open(args.output, "w").write(text)
print(f"equiv_invert_output: {driver.group(2)}{driver.group(4).rstrip(' (')} now {new_cell}, driving {args.port}")
