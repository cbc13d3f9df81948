#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_bad_view.py
# Copies of the top views with one planted fault
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--pin", required=True)
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--remove-pin", action="store_true")
fault.add_argument("--shift-arc", type=float, metavar="PS")
fault.add_argument("--move-pin", type=float, metavar="UM")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
for name in ["%s.lef" % arguments.block] + ["%s_%s.lib" % (arguments.block, corner) for corner in ("slow", "fast")]:
    shutil.copy(os.path.join(arguments.views, name), arguments.out)

liberty_path = os.path.join(arguments.out, "%s_%s.lib" % (arguments.block, arguments.corner))
lef_path = os.path.join(arguments.out, "%s.lef" % arguments.block)


def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("plant_bad_view: unbalanced group at %d" % start)


def shift_values(body, picoseconds):
    def shifted_row(match):
        numbers = [float(value) + picoseconds for value in match.group(1).split(",")]
        return '"%s"' % ",".join("%g" % value for value in numbers)

    def shifted_table(match):
        return re.sub(r'"([-\d.,e]+)"', shifted_row, match.group(0))
    return re.sub(r"values\(.*?\);", shifted_table, body, flags=re.S)


if arguments.move_pin is not None:
    text = open(lef_path).read()
    match = re.search(r"\n  PIN %s\n.*?RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)" % re.escape(arguments.pin), text, re.S)
    if not match:
        sys.exit("plant_bad_view: no pin %s in %s" % (arguments.pin, lef_path))
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    rectangle = "RECT %.3f %.3f %.3f %.3f" % (x1, y1 - arguments.move_pin, x2, y2 - arguments.move_pin)
    keyword = text.rindex("RECT", match.start(), match.start(1))
    text = text[:keyword] + rectangle + text[match.end(4):]
    open(lef_path, "w").write(text)
    print("moved pin %s by %.3f um in %s" % (arguments.pin, arguments.move_pin, lef_path))
    sys.exit(0)

text = open(liberty_path).read()
start = text.find('pin("%s")' % arguments.pin)
if start < 0:
    sys.exit("plant_bad_view: no pin %s in %s" % (arguments.pin, liberty_path))
start = text.rindex("\n", 0, start) + 1
end = group_end(text, start)

if arguments.remove_pin:
    text = text[:start] + text[end:].lstrip("\n")
    print("removed pin %s from %s" % (arguments.pin, liberty_path))
else:
    # Late arcs are the timing groups without an sdf_cond
    body = text[start:end]
    pieces = []
    at = 0
    shifted = 0
    for match in re.finditer(r"timing\(\) \{", body):
        close = group_end(body, match.start())
        group = body[match.start():close]
        pieces.append(body[at:match.start()])
        if "sdf_cond" not in group:
            group = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{.*?\})", lambda m: shift_values(m.group(1), arguments.shift_arc), group, flags=re.S)
            shifted += 1
        pieces.append(group)
        at = close
    pieces.append(body[at:])
    if not shifted:
        sys.exit("plant_bad_view: no late arc of %s in %s" % (arguments.pin, liberty_path))
    text = text[:start] + "".join(pieces) + text[end:]
    print("shifted %d late arc(s) of %s by %+.1f ps in %s" % (shifted, arguments.pin, arguments.shift_arc, liberty_path))

open(liberty_path, "w").write(text)
