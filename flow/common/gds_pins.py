# ----------------------------------------------------------------------------
# gds_pins.py
# Top-cell pin shapes copied onto the drawn metal
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

PIN_DATATYPE   = 251
DRAWN_DATATYPE = 0

gds_file = os.environ["GDS_FILE"]
top_name = os.environ["GDS_TOP"]

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_pins: no cell {top_name} in {gds_file}")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

# The merge writes a DEF pin only as a pin shape. A shape of the drawn layer
# must lie under it, or the wire of the level above ends on nothing.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    region = db.Region(top.shapes(layer_index))
    count = region.count()
    if count == 0:
        continue
    top.shapes(drawn).insert(region)
    print(f"layer {info.layer}: {count} pin shapes copied to datatype {DRAWN_DATATYPE}")
    copied += count

if copied == 0:
    sys.exit(f"gds_pins: no pin shape on datatype {PIN_DATATYPE} in {top_name}")

layout.write(gds_file)
print(f"pins copied: {copied}")
