#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed layouts held to the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

try:
    import tomllib
except ImportError:
    tomllib = None

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_RANGE = (1.9, 2.2)
CHANNEL_MAX = 10.0
SPINE_KEEPOUT = 2.16
TILE_SIDE_KEEPOUT = 1.08
SRAM_KEEPOUT = 2.16
SRAM_PIN_KEEPOUT = 1.08
SRAM_GAP = (12.0, 18.0)
SRAM_MASTER = "fakeram7_64x256"
TILE_MASTER = "sched_tile"
CLOCK_OFFSET_MAX = 5.0

BUMP_PITCH = 50.0
BUMP_WIDTH = 20.0
RAIL_REACH = 75.0

# The tile is sized for 72% after the clock tree and repair. A placed tile may
# lie up to 8 points below that, the most that the tree and repair add.
UTILIZATION_TARGET = 72.0
UTILIZATION_TOLERANCE = 3.0
UTILIZATION_GROWTH = 8.0

CHAIN_COUNT = 20
CHAIN_LIMIT = 400
TOP_CHAIN_OFFSET = 160

LAYER_LIMIT = {"tile": 6, "top": 7}
POWER_ONLY_LAYERS = ("M8", "M9")
TOLERANCE = 0.005

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cell_class = ""
        self.pins = {}
        self.use = {}


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and site is not None and macro is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and site is not None and len(words) > 1 and words[1] == site:
                    site = None
                elif key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "SIZE" and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "CLASS" and pin is None:
                    macro.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                elif key == "USE" and pin is not None:
                    macro.use[pin] = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    values = [float(value) for value in words[1:5]]
                    macro.pins[pin].append((layer, values))
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.net_connections = {}
        self.signal_layers = {}
        self.special = []

    def um(self, value):
        return float(value) / self.units


def statements(handle):
    """Yields each DEF statement as a list of words, with its section."""
    section = None
    words = []
    for line in handle:
        for word in line.split():
            if word == "END" and not words:
                section = "END"
                continue
            if section == "END":
                section = None
                continue
            words.append(word)
            if word == ";":
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    words = []
                    continue
                yield section, words
                words = []


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        for section, words in statements(handle):
            key = words[0]
            if key == "UNITS":
                layout.units = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                layout.die = tuple(layout.um(value) for value in (min(xs), min(ys), max(xs), max(ys)))
            elif key == "ROW" and section is None:
                x, y = layout.um(words[3]), layout.um(words[4])
                count, step = int(words[7]), layout.um(words[11])
                layout.rows.append((words[1], words[2], x, y, count, step))
            elif key == "-" and section == "COMPONENTS":
                read_component(layout, words)
            elif key == "-" and section == "PINS":
                read_pin(layout, words)
            elif key == "-" and section == "NETS":
                read_net(layout, words)
            elif key == "-" and section == "SPECIALNETS":
                read_special_net(layout, words)
    return layout


def read_component(layout, words):
    name = unescape(words[1])
    master = words[2]
    status, x, y, orient = None, None, None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            status = word
            x, y = layout.um(words[index + 2]), layout.um(words[index + 3])
            orient = words[index + 5]
    layout.components[name] = (master, status, x, y, orient)


def read_pin(layout, words):
    name = unescape(words[1])
    layer, rect, location, orient = None, None, None, "N"
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
            numbers = [layout.um(value) for value in words[index + 2:index + 12]
                       if re.match(r"^-?\d+$", value)]
            rect = numbers[:4]
        elif word in ("PLACED", "FIXED", "FIRM"):
            location = (layout.um(words[index + 2]), layout.um(words[index + 3]))
            orient = words[index + 5]
    use = "SIGNAL"
    if "USE" in words:
        use = words[words.index("USE") + 1]
    layout.pins[name] = (layer, rect, location, orient, use)


def read_net(layout, words):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    layout.net_connections[name] = connections
    layers = set()
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            if re.match(r"^M\d+$", words[index + 1]):
                layers.add(words[index + 1])
    layout.signal_layers[name] = layers


def read_special_net(layout, words):
    name = unescape(words[1])
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) \
                and re.match(r"^M\d+$", words[index + 1]):
            layer = words[index + 1]
            width = layout.um(words[index + 2])
            points = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                if words[cursor] == "(":
                    point = []
                    for value in words[cursor + 1:cursor + 3]:
                        point.append(None if value == "*" else layout.um(value))
                    if point[0] is None:
                        point[0] = points[-1][0]
                    if point[1] is None:
                        point[1] = points[-1][1]
                    points.append(point)
                    cursor += 4
                else:
                    cursor += 1
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                half = width / 2
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                layout.special.append((name, layer, box))
            index = cursor
        elif word == "RECT" and index + 1 < len(words):
            layer = words[index + 1]
            numbers = [layout.um(value) for value in words[index + 2:index + 10]
                       if re.match(r"^-?\d+$", value)]
            layout.special.append((name, layer, tuple(numbers[:4])))
            index += 2
        else:
            index += 1


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def component_box(layout, macros, name):
    master, status, x, y, orient = layout.components[name]
    macro = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + macro.height, y + macro.width)
    return (x, y, x + macro.width, y + macro.height)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and a[2] > b[0] + TOLERANCE \
        and a[1] < b[3] - TOLERANCE and a[3] > b[1] + TOLERANCE


def pin_edge(layout, name):
    """The die edge that a pin lies on. Vertical layers (odd numbers) leave
    through the north or south edge, horizontal ones through west or east."""
    layer, rect, location, orient, use = layout.pins[name]
    if location is None:
        return None
    x, y = location
    x0, y0, x1, y1 = layout.die
    if layer_number(layer) % 2 == 1:
        distances = {"south": y - y0, "north": y1 - y}
    else:
        distances = {"west": x - x0, "east": x1 - x}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else None


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------


def check_layers(report, layout, level):
    limit = LAYER_LIMIT[level]
    high_pins = [name for name, pin in layout.pins.items()
                 if pin[4] not in ("POWER", "GROUND") and layer_number(pin[0]) > limit]
    high_nets = [name for name, layers in layout.signal_layers.items()
                 if any(layer_number(layer) > limit for layer in layers)]
    routed = sum(1 for layers in layout.signal_layers.values() if layers)
    report.check("signal_layers", not high_pins and not high_nets,
                 f"pins and {routed} routed nets up to M{limit}; above it: "
                 f"{len(high_pins)} pins {high_pins[:3]}, {len(high_nets)} nets {high_nets[:3]}")
    special_high = sorted({layer for name, layer, box in layout.special
                           if layer_number(layer) > limit})
    if level == "tile":
        report.check("supply_layers", not special_high,
                     f"supply wires above M{limit}: {special_high or 'none'}")
    else:
        foreign = sorted({name for name, layer, box in layout.special
                          if layer in POWER_ONLY_LAYERS and name not in ("VDD", "VSS")})
        report.check("power_only_layers", not foreign,
                     f"nets other than VDD and VSS on M8 and M9: {foreign or 'none'}")


def trace_chains(layout, first, count):
    """Follows each chain from scan_in[i] through SI and QN to scan_out[i]."""
    pin_net = {}
    inst_nets = {}
    for net, connections in layout.net_connections.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                inst_nets.setdefault(inst, {})[pin] = net

    # The next scan flop or the chain's output, searched through the buffers
    # and inverters that repair puts on a flop's output.
    def next_stage(net, end):
        queue = [net]
        seen = set(queue)
        while queue:
            current = queue.pop(0)
            connections = layout.net_connections.get(current, [])
            if ("PIN", end) in connections:
                return "end"
            for inst, pin in connections:
                master = layout.components.get(inst, ("",))[0]
                if pin == "SI" and master.startswith("SDF"):
                    return inst
            for inst, pin in connections:
                master = layout.components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master):
                    output = inst_nets[inst].get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return None

    chains = []
    for chain in range(first, first + count):
        end = f"scan_out[{chain}]"
        net = pin_net.get(f"scan_in[{chain}]")
        flops = 0
        closed = False
        visited = set()
        while net is not None:
            stage = next_stage(net, end)
            if stage == "end":
                closed = True
                break
            if stage is None or stage in visited:
                break
            visited.add(stage)
            flops += 1
            net = inst_nets[stage].get("QN") or inst_nets[stage].get("Q")
        chains.append((chain, flops, closed))
    return chains


def check_scan(report, layout, macros, first):
    chains = trace_chains(layout, first, CHAIN_COUNT)
    closed = [chain for chain in chains if chain[2]]
    scan_flops = sum(1 for component in layout.components.values()
                     if component[0].startswith("SDF"))
    chained = sum(chain[1] for chain in closed)
    longest = max((chain[1] for chain in closed), default=0)
    report.check("scan_chains", len(closed) == CHAIN_COUNT and longest <= CHAIN_LIMIT,
                 f"{len(closed)} of {CHAIN_COUNT} chains from scan_in[{first}] closed, "
                 f"longest {longest} flops (limit {CHAIN_LIMIT}), "
                 f"{chained} of {scan_flops} scan flops chained")


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------


def check_tile(report, layout, macros, sites, stage):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.check("tile_square", abs(width - height) < TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um")

    site_height = sites[layout.rows[0][1]][1]
    core = [min(row[2] for row in layout.rows), min(row[3] for row in layout.rows),
            max(row[2] + row[4] * row[5] for row in layout.rows),
            max(row[3] for row in layout.rows) + site_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, (master, status, x, y, orient) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += macros[master].width * macros[master].height
    utilization = 100.0 * cell_area / core_area
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    if stage == "placed":
        low -= UTILIZATION_GROWTH
    report.check("tile_utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of the core ({cell_area:.0f} of {core_area:.0f} um2), "
                 f"{low:.0f} to {high:.0f}% for a {stage} layout")

    signal = [name for name, pin in layout.pins.items() if pin[4] not in ("POWER", "GROUND")]
    edges = {}
    for name in signal:
        edges.setdefault(pin_edge(layout, name), []).append(name)
    report.check("tile_pin_edge", list(edges) == ["south"],
                 "signal pins by edge: " + ", ".join(f"{edge} {len(names)}"
                                                   for edge, names in edges.items()))

    check_layers(report, layout, "tile")
    check_scan(report, layout, macros, 0)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------


def tiles_in(layout):
    tiles = {}
    for name, component in layout.components.items():
        if component[0] == TILE_MASTER:
            match = re.search(r"(\d+)\D*$", name)
            tiles[int(match.group(1))] = name
    return tiles


def sram_class(name):
    """The class of an SRAM, from the generate index in its instance name."""
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


def check_top(report, layout, macros, sites, sources):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.check("outline", ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
                 f"die {width:.2f} x {height:.2f} um, {width / height:.2f}:1")

    # Tiles
    tiles = tiles_in(layout)
    ok = sorted(tiles) == list(range(8))
    report.check("tile_count", ok, f"tiles {sorted(tiles)}")
    if not ok:
        return
    tile = macros[TILE_MASTER]
    report.check("tile_square", abs(tile.width - tile.height) < TOLERANCE,
                 f"tile {tile.width:.3f} x {tile.height:.3f} um")
    edges = set()
    for pin, shapes in tile.pins.items():
        if tile.use.get(pin) in ("POWER", "GROUND"):
            continue
        for layer, (px0, py0, px1, py1) in shapes:
            edges.add("south" if py0 < TOLERANCE else "other")
    report.check("tile_pin_edge", edges == {"south"},
                 f"tile pins on the south edge of the abstract only: {sorted(edges)}")

    boxes = {index: component_box(layout, macros, name) for index, name in tiles.items()}
    wrong = [f"{tiles[index]} {layout.components[tiles[index]][4]}" for index in range(8)
             if layout.components[tiles[index]][4] != ("N" if index < 4 else "FS")]
    report.check("tile_orientation", not wrong,
                 f"north row R0, south row MX; wrong: {wrong or 'none'}")

    rows_ok = all(boxes[index][1] > boxes[index + 4][3] for index in range(4))
    columns_ok = all(abs(boxes[index][0] - boxes[index + 4][0]) < TOLERANCE for index in range(4))
    order_ok = all(boxes[index][0] < boxes[index + 1][0] for index in range(3))
    report.check("tile_array", rows_ok and columns_ok and order_ok,
                 "tile k above tile k+4 in column k, columns 0 to 3 from west to east")

    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    report.check("channels", all(0 < channel <= CHANNEL_MAX + TOLERANCE for channel in channels),
                 "channels " + ", ".join(f"{channel:.3f}" for channel in channels)
                 + f" um (limit {CHANNEL_MAX:.0f})")

    spine = (boxes[0][0], boxes[4][3], boxes[3][2], boxes[0][1])
    axis = (spine[1] + spine[3]) / 2

    # SRAMs: one a class, in pairs under column 3 and then column 2. The
    # first of a pair is mirrored (FN) with its pins on its east edge, the
    # second is not (N), and the pin edges face each other across the
    # column's centre.
    srams = sorted((name for name, component in layout.components.items()
                    if component[0] == SRAM_MASTER), key=sram_class)
    sram_boxes = [component_box(layout, macros, name) for name in srams]
    ok = 1 <= len(srams) <= 3
    details = [f"{len(srams)} SRAMs"]
    for index, (name, box) in enumerate(zip(srams, sram_boxes)):
        column = boxes[3 - index // 2]
        column_centre = (column[0] + column[2]) / 2
        orient = layout.components[name][4]
        if index % 2 == 0:
            wanted = "FN"
            half_gap = column_centre - box[2]
        else:
            wanted = "N"
            half_gap = box[0] - column_centre
        centre = (box[1] + box[3]) / 2
        placed = orient == wanted and SRAM_GAP[0] / 2 <= half_gap <= SRAM_GAP[1] / 2 \
            and box[0] >= column[0] - TOLERANCE and box[2] <= column[2] + TOLERANCE \
            and abs(centre - axis) <= 2.16
        ok = ok and placed
        details.append(f"{name} {orient} under column {3 - index // 2}, pin edge "
                       f"{half_gap:.2f} um from the column's centre, centre y {centre:.2f} "
                       f"against the spine axis {axis:.2f}")
    report.check("srams", ok, "; ".join(details))

    # Keep-outs
    keepouts = []
    for index in range(8):
        bx0, by0, bx1, by1 = boxes[index]
        if index % 4 < 3:
            keepouts.append(("channel", (bx1, by0, boxes[index + 1][0], by1)))
        else:
            keepouts.append(("tile side", (bx1, by0, bx1 + TILE_SIDE_KEEPOUT, by1)))
        if index % 4 == 0:
            keepouts.append(("tile side", (bx0 - TILE_SIDE_KEEPOUT, by0, bx0, by1)))
        if index < 4:
            keepouts.append(("edge strip", (bx0, by1, bx1, y1)))
            keepouts.append(("pin margin", (bx0, by0 - SPINE_KEEPOUT, bx1, by0)))
        else:
            keepouts.append(("edge strip", (bx0, y0, bx1, by0)))
            keepouts.append(("pin margin", (bx0, by1, bx1, by1 + SPINE_KEEPOUT)))
    for name, box in zip(srams, sram_boxes):
        if layout.components[name][4] == "FN":
            west_margin, east_margin = SRAM_KEEPOUT, SRAM_PIN_KEEPOUT
        else:
            west_margin, east_margin = SRAM_PIN_KEEPOUT, SRAM_KEEPOUT
        keepouts.append(("sram", (box[0] - west_margin, box[1] - SRAM_KEEPOUT,
                                  box[2] + east_margin, box[3] + SRAM_KEEPOUT)))
    intruders = []
    for name, component in layout.components.items():
        master = component[0]
        if master in (TILE_MASTER, SRAM_MASTER) or component[1] is None:
            continue
        box = component_box(layout, macros, name)
        for kind, keepout in keepouts:
            if overlap(box, keepout):
                intruders.append(f"{name} in {kind}")
                break
    for row in layout.rows:
        site_height = sites[row[1]][1]
        box = (row[2], row[3], row[2] + row[4] * row[5], row[3] + site_height)
        for kind, keepout in keepouts:
            if overlap(box, keepout):
                intruders.append(f"row {row[0]} in {kind}")
                break
    report.check("keepouts", not intruders,
                 f"{len(keepouts)} keep-outs; cells or rows inside: {len(intruders)} {intruders[:3]}")

    # Pins
    centre_x = (x0 + x1) / 2
    misplaced = []
    for name in layout.pins:
        if layout.pins[name][4] in ("POWER", "GROUND"):
            continue
        edge = pin_edge(layout, name)
        x = layout.pins[name][2][0] if layout.pins[name][2] else None
        match = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
        if name.startswith(("status_", "s_axi_")) or name in ("rst_n", "axi_rst_n"):
            ok = edge == "west"
        elif name.startswith("grant_"):
            ok = edge == "east"
        elif name in ("clk", "axi_clk"):
            ok = edge == "south" and abs(x - centre_x) <= CLOCK_OFFSET_MAX
        elif match and int(match.group(2)) < TOP_CHAIN_OFFSET:
            index = int(match.group(2)) // CHAIN_COUNT
            column = boxes[index]
            ok = edge == ("north" if index < 4 else "south") \
                and column[0] <= x <= column[2]
        elif match or name in ("scan_en", "test_mode"):
            ok = edge in ("north", "south")
        else:
            ok = False
        if not ok:
            misplaced.append(f"{name} ({edge})")
    report.check("pins", not misplaced,
                 f"{len(layout.pins)} pins; off their edge: {len(misplaced)} {misplaced[:4]}")

    check_layers(report, layout, "top")
    check_bumps(report, layout, sources)
    check_scan(report, layout, macros, TOP_CHAIN_OFFSET)


def bump_rows(layout):
    x0, y0, x1, y1 = layout.die
    centre = (y0 + y1) / 2
    half = int(math.floor(((y1 - y0) / 2 - BUMP_WIDTH / 2) / BUMP_PITCH + 1e-9))
    return [centre + row * BUMP_PITCH for row in range(-half, half + 1)]


def bump_columns(layout):
    """Groups the M9 straps into bump columns: (centre, net, straps)."""
    straps = sorted((box, name) for name, layer, box in layout.special if layer == "M9")
    columns = []
    for box, name in straps:
        middle = (box[0] + box[2]) / 2
        if columns and middle - columns[-1][0][-1] < BUMP_WIDTH:
            columns[-1][0].append(middle)
            columns[-1][1].add(name)
            columns[-1][2].append((name, box))
        else:
            columns.append(([middle], {name}, [(name, box)]))
    return [((min(xs) + max(xs)) / 2, nets, group) for xs, nets, group in columns]


def check_bumps(report, layout, sources):
    x0, y0, x1, y1 = layout.die
    columns = bump_columns(layout)
    centres = [column[0] for column in columns]
    nets = [sorted(column[1]) for column in columns]
    single = all(len(net) == 1 for net in nets)
    rails = [net[0] for net in nets] if single else []
    alternate = single and all(rails[index] != rails[index + 1] for index in range(len(rails) - 1))
    pitch = all(abs(centres[index + 1] - centres[index] - BUMP_PITCH) < 0.01
                for index in range(len(centres) - 1))
    centred = bool(centres) and abs((centres[0] + centres[-1]) / 2 - (x0 + x1) / 2) < 0.01
    reach = True
    for rail in ("VDD", "VSS"):
        positions = [centre for centre, net in zip(centres, rails) if net == rail]
        if not positions or positions[0] - x0 > RAIL_REACH or x1 - positions[-1] > RAIL_REACH:
            reach = False
    report.check("bump_columns",
                 len(columns) % 2 == 0 and len(columns) > 0 and alternate and pitch and centred and reach,
                 f"{len(columns)} M9 columns at " + " ".join(f"{centre:.2f}" for centre in centres)
                 + f", rails {''.join(rail[-2] for rail in rails)}, each rail within "
                 f"{RAIL_REACH:.0f} um of both ends: {reach}")
    if sources is None:
        return
    rows = bump_rows(layout)
    missing = []
    stray = []
    for rail in ("VDD", "VSS"):
        points = sources.get(rail, [])
        fed = set()
        for layer, x, y in points:
            on_strap = any(name == rail and box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
                           and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
                           for name, strap_layer, box in layout.special if strap_layer == layer)
            bump = [(column, row) for column, (centre, net, group) in enumerate(columns)
                    for row, middle in enumerate(rows)
                    if abs(x - centre) <= BUMP_WIDTH / 2 and abs(y - middle) <= BUMP_WIDTH / 2]
            if not on_strap or not bump:
                stray.append(f"{rail} {x:.2f},{y:.2f}")
            else:
                fed.update(bump)
        for column, (centre, net, group) in enumerate(columns):
            if rail in net:
                for row in range(len(rows)):
                    if (column, row) not in fed:
                        missing.append(f"{rail} bump {centre:.2f},{rows[row]:.2f}")
    report.check("power_sources", not stray and not missing,
                 f"sources off a bump strap: {len(stray)} {stray[:3]}; "
                 f"bumps with no source: {len(missing)} {missing[:3]}")


def print_sources(layout):
    columns = bump_columns(layout)
    rows = bump_rows(layout)
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for centre, nets, group in columns:
            if rail not in nets:
                continue
            for row in rows:
                points = ", ".join(f'["M9", {(box[0] + box[2]) / 2:.3f}, {row:.3f}]'
                                   for name, box in group)
                print(f"  {points},")
        print("]")


def read_sources(path):
    if tomllib is None:
        sys.exit("check_floorplan: reading the sign-off configuration needs Python 3.11")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    return config.get("power", {}).get("sources", {})


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan targets.")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files besides the kit's cells, such as the tile's abstract")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--signoff", help="sign-off configuration whose power sources are checked")
    parser.add_argument("--print-sources", action="store_true",
                        help="print the power sources of the layout's bumps as TOML")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + ([args.signoff] if args.signoff else []):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            print("check_floorplan: 0 passed, 1 failed")
            return 1

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    kit_lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    kit_lefs.append(os.path.join(platform, f"{SRAM_MASTER}.lef"))
    macros, sites = read_lef(kit_lefs + args.lef)
    layout = read_def(args.def_file)

    if args.print_sources:
        print_sources(layout)
        return 0

    unknown = sorted({component[0] for component in layout.components.values()
                      if component[0] not in macros})
    report = Report()
    report.check("masters", not unknown, f"masters without a LEF: {unknown or 'none'}")
    if unknown:
        print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
        return 1

    if args.level == "tile":
        check_tile(report, layout, macros, sites, args.stage)
    else:
        sources = read_sources(args.signoff) if args.signoff else None
        check_top(report, layout, macros, sites, sources)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
