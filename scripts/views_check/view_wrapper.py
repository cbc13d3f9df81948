#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_wrapper.py
# Wrapper netlist and pin list of a block's abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--verilog", required=True)
parser.add_argument("--pins", required=True)
arguments = parser.parse_args()

# Signal pins of the abstract
text = open(arguments.lef).read()
macro = re.search(r"MACRO %s\n(.*?)\nEND %s" % (arguments.block, arguments.block), text, re.S)
if not macro:
    sys.exit("view_wrapper: no macro %s in %s" % (arguments.block, arguments.lef))
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", macro.group(1), re.S):
    use = re.search(r"USE (\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"DIRECTION (\w+)", body).group(1)
    layer = re.search(r"LAYER (\w+)", body).group(1)
    box = [float(value) for value in re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body).groups()]
    pins[name] = (direction, layer, box)

# Pins of the timing view
liberty = open(arguments.liberty).read()
start = liberty.find('cell ("%s")' % arguments.block)
if start < 0:
    sys.exit("view_wrapper: no cell %s in %s" % (arguments.block, arguments.liberty))
liberty_pins = set(re.findall(r'\n\s+pin\("([^"]+)"\)', liberty[start:]))

only_lef = sorted(set(pins) - liberty_pins)
only_liberty = sorted(liberty_pins - set(pins))
print("pins in the LEF %d, in the Liberty view %d" % (len(pins), len(liberty_pins)))
print("only in the LEF: %s" % (", ".join(only_lef[:10]) or "none"))
print("only in the Liberty view: %s" % (", ".join(only_liberty[:10]) or "none"))

# Wrapper with one port a block pin
buses = defaultdict(list)
directions = {}
for name, (direction, layer, box) in pins.items():
    match = re.match(r"(.+)\[(\d+)\]$", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    buses[base].append(bit)
    directions[base] = direction.lower()

with open(arguments.verilog, "w") as out:
    out.write("module %s_wrapper (%s);\n" % (arguments.block, ", ".join(sorted(buses))))
    for base in sorted(buses):
        bits = buses[base]
        width = "" if bits == [None] else "[%d:0] " % max(bits)
        out.write("  %s %s%s;\n" % (directions[base], width, base))
    connections = ",\n    ".join(".%s(%s)" % (base, base) for base in sorted(buses))
    out.write("  %s u_block (\n    %s);\n" % (arguments.block, connections))
    out.write("endmodule\n")

with open(arguments.pins, "w") as out:
    for name in sorted(pins):
        direction, layer, box = pins[name]
        out.write("%s %s %.3f %.3f %.3f %.3f\n" % (name, layer, *box))

if only_lef or only_liberty:
    print("VIEW PINS FAIL: the LEF and the Liberty view differ")
    sys.exit(1)
