#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Cell power of the top by tile and group
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from collections import defaultdict, deque

from liberty_cells import read_liberty
from power_summary import ROLES, read_result, read_scenarios, run_name
from saif_pins import read_netlists, read_saif

# ============================================================================
# Groups
# ============================================================================

# Each module's groups in order of precedence, as patterns at the start of
# a cell's name, and the group of whatever matches none
GROUPS = {
    "sched_top": ([
        ("status ingress",        r"u_status_ingress\."),
        ("spine",                 r"u_spine\."),
        ("grant egress",          r"u_grant_egress\."),
        ("age sweep",             r"class_sweep\[\d+\]\.u_age_sweep|u_sweep_control\."),
        ("AXI and counters",      r"u_axi_regs\.|u_grant_counters\."),
        ("BIST and SRAM wrapper", r"u_sram_bist\.|class_sweep\[\d+\]\.u_sram\."),
        ("reset control",         r"u_reset_control\."),
        ("top clock tree",        r"clkbuf_|sram_clock_buffer"),
    ], "other top logic"),
    "sched_tile": ([
        ("clock tree",            r"clkbuf_"),
        ("clock gates",           r".*(u_gate|u_icg)"),
        ("u_busy_map",            r"u_busy_map\."),
        ("u_spine_port",          r"u_spine_port\."),
        ("u_voq_state",           r"u_voq_state\."),
        ("input_port",            r"input_port\["),
        ("output_port",           r"output_port\["),
        ("u_request_decode",      r"u_request_decode\."),
        ("u_request_register",    r"u_request_register\."),
        ("u_aged_mask",           r"u_aged_mask\."),
    ], "other tile logic"),
}

# Clock cells by level of the tree, within the clock tree groups
TREE_GROUPS = ("top clock tree", "clock tree")
TREE_LEVELS = (
    ("leaf buffers",            r"clkbuf_leaf_"),
    ("SRAM clock buffer",       r"sram_clock_buffer"),
    ("root and branch buffers", r"clkbuf_"),
)

# Synthesis and repair name their cells without hierarchy (_12345_,
# rebuffer*, hold*, input*, ...), and the clock tree builder names its own
NAMED = re.compile(r"[^.]+\.|clkbuf_|sram_clock_buffer")

ATTRIBUTION = (
    "Cells without a hierarchical name (_12345_, rebuffer*, hold*, load_slew*, input*, output*, remap*, "
    "ties) are attributed to the group of the first named register, clock gate, clock buffer or macro "
    "that their output reaches, searched breadth first through unnamed cells. A cell whose output "
    "reaches none of them (a buffer before a port or a tile pin) goes to the group of the nearest "
    "cell that drives it, and a cell with neither to the remainder of its level.")

# ============================================================================
# Attribution of unnamed cells
# ============================================================================

def group_of(rules, other, name):
    for group, pattern in rules:
        if re.match(pattern, name):
            return group
    return other


def attribute(module, modules, outputs):
    """Group of each leaf cell of one module, how it was found, its master
    and the named cell that it was attributed to."""
    rules, other = GROUPS[module.name]
    leaves = [(master, name, pins) for master, name, pins in module.instances if master not in modules]
    unknown = sorted({master for master, _, _ in leaves if master not in outputs})
    if unknown:
        raise ValueError(f"no Liberty view of {', '.join(unknown[:5])} in {module.name}")

    drivers = defaultdict(list)
    inputs = []
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(leaves):
        nets = []
        for pin, net in pins.items():
            if net is None:
                continue
            if pin.split("[")[0] in outputs[master]:
                drivers[net].append(index)
            else:
                nets.append(net)
                loads[net].append(index)
        inputs.append(nets)
    outputs_of = defaultdict(list)
    for net, indices in drivers.items():
        for index in indices:
            outputs_of[index].append(net)

    groups = [None] * len(leaves)
    how = [None] * len(leaves)
    owners = [None] * len(leaves)
    queue = deque()
    for index, (_, name, _) in enumerate(leaves):
        if NAMED.match(name):
            groups[index] = group_of(rules, other, name)
            how[index] = "name"
            owners[index] = name
            queue.append(index)

    # Fan-out: a search back from every named cell at once reaches each
    # unnamed cell first from the nearest named cell on its output side
    while queue:
        index = queue.popleft()
        for net in inputs[index]:
            for driver in drivers[net]:
                if groups[driver] is None:
                    groups[driver] = groups[index]
                    how[driver] = "fan-out"
                    owners[driver] = owners[index]
                    queue.append(driver)

    # Fan-in, for cells whose output reaches only ports and tile pins
    queue = deque(index for index in range(len(leaves)) if groups[index] is not None)
    while queue:
        index = queue.popleft()
        for net in outputs_of[index]:
            for load in loads[net]:
                if groups[load] is None:
                    groups[load] = groups[index]
                    how[load] = "fan-in"
                    owners[load] = owners[index]
                    queue.append(load)

    for index in range(len(leaves)):
        if groups[index] is None:
            groups[index] = other
            how[index] = "neither"
    return {name: (groups[index], how[index], master, owners[index])
            for index, (master, name, _) in enumerate(leaves)}


# ============================================================================
# Report by instance
# ============================================================================

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
HEADER = (re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$"),
          re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$"),
          re.compile(r"^-+$"))


def read_instances(path, failures, role):
    """Internal, switching, leakage and total power in watts of each
    instance, of the one scope in the file."""
    power = {}
    scopes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("scope "):
                scopes.append(line.split(None, 1)[1])
                continue
            match = ROW.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(5))
                if name in power:
                    failures.append(f"{role}: {path}:{number}: {name} is reported twice")
                power[name] = tuple(float(match.group(column)) for column in (1, 2, 3, 4))
                continue
            if any(header.match(line) for header in HEADER):
                continue
            failures.append(f"{role}: {path}:{number}: line not understood: {line[:80]}")
            return None
    if len(scopes) != 1:
        failures.append(f"{role}: {path} holds {len(scopes)} scopes, not one")
        return None
    return power


# ============================================================================
# Table
# ============================================================================

def figure(value, width):
    """Milliwatts to three places, without a sign on a rounded zero."""
    text = f"{value:.3f}"
    if float(text) == 0.0:
        text = "0.000"
    return f"{text:>{width}}"


def print_table(title, rows, roles, counts, first="group"):
    print(title)
    print()
    heading = f"{first:<30} {'cells':>7}" + "".join(f" {role + '_mw':>11}" for role in roles)
    if "partial" in roles and "idle" in roles:
        heading += f" {'partial-idle':>12}"
    print(heading)
    for label, values in rows:
        if label is None:
            print("-" * len(heading))
            continue
        line = f"{label:<30} {counts.get(label, ''):>7}" + "".join(f" {figure(values[role], 11)}" for role in roles)
        if "partial" in roles and "idle" in roles:
            line += f" {figure(values['partial'] - values['idle'], 12)}"
        print(line)
    print()


# ============================================================================
# Components
# ============================================================================

# Registers of the tile that capture the spine bus, the grant beat and the
# age bus, and their clock gates, by name within the tile
SPINE_CAPTURE = {
    "sched_tile": re.compile("|".join((
        r"u_spine_port\.(spine_lanes|spine_out)\[",
        r"u_spine_port\.u_(in|out)_gate\.",
        r"u_busy_map\.copy_group\[\d+\]\.(group_copy\[|u_gate\.)",
        r"u_busy_map\.(group_live|grant_seen|busy_enable|busy)\[",
        r"u_busy_map\.(u_seen_gate|u_enable_gate|busy_group\[\d+\]\.u_busy_gate)\.",
        r"u_aged_mask\.output_port\[\d+\]\.(class_row\[\d+\]\.(aged_row|refused_row)|granted_row)\[",
        r"u_aged_mask\.u_(aged|refusal)_gate\.",
    ))),
}

# Lines of each level by component key. Lines d1 to d3 make up d, whose
# key is None. A key that starts with "part" is a share of the line above
# it and adds to no sum.
TILE_COMPONENTS = (
    ("a clock tree",                "tree"),
    ("b clock gates",               "gates"),
    ("c register clock pins",       "clock pins"),
    ("d spine capture",             None),
    ("d1 clock gates",              "capture gates"),
    ("d2 register clock pins",      "capture clock pins"),
    ("d3 register data",            "capture data"),
    ("e other logic",               "logic"),
    ("e1 of which feeding d",       "part capture logic"),
    ("f leakage",                   "leakage"),
)
TOP_COMPONENTS = (
    ("a clock tree",                "tree"),
    ("b clock gates",               "gates"),
    ("c register clock pins",       "clock pins"),
    ("e logic",                     "logic"),
    ("f leakage",                   "leakage"),
)
CAPTURE_KEYS = ("capture gates", "capture clock pins", "capture data")


def adds(key):
    return key is not None and not key.startswith("part ")


COMPONENTS = (
    "Components, each without leakage: (a) the cells of the clock tree group. (b) Integrated clock "
    "gates, each cell whole, with the switching power of the gated clock net that it drives. "
    "(c) Flip-flops' clock pins: the internal power that each flip-flop draws in a second timer run of "
    "the same activity, in which every pin of every flip-flop but its clock keeps its time at 0 and 1 "
    "and loses its toggles (clock-only runs). (d) Spine capture: the flip-flops of the spine input "
    "register (spine_lanes) and the spine output register (spine_out) of u_spine_port, of the grant "
    "copy groups (group_copy, group_live), grant_seen, busy_enable and busy of u_busy_map, and of the "
    "aged, refused and granted rows of u_aged_mask, made up of (d1) the 22 clock gates that clock "
    "them, (d2) their clock pins and (d3) their data power. A flip-flop's data power is its internal "
    "power less its clock-pin power, plus the switching power of its output. (e) The data power of the "
    "other flip-flops and every cell that is no flip-flop, gate or tree cell, of which (e1) the cells "
    "attributed to the flip-flops and gates of (d). (f) The leakage of every cell.")


def cell_kind(master, group, library):
    if master in library.registers:
        return "register"
    if master in library.gates:
        return "gate"
    if group in TREE_GROUPS:
        return "tree"
    return "logic"


def split_cell(power, clock_only, kind, capture):
    """Component keys and milliwatts of one cell, from its power in the run
    and in the clock-only run."""
    internal, switching, leakage, _ = power
    parts = [("leakage", leakage)]
    if kind == "tree":
        parts.append(("tree", internal + switching))
    elif kind == "gate":
        parts.append(("capture gates" if capture else "gates", internal + switching))
    elif kind == "register":
        parts.append(("capture clock pins" if capture else "clock pins", clock_only[0]))
        parts.append(("capture data" if capture else "logic", internal - clock_only[0] + switching))
    else:
        parts.append(("logic", internal + switching))
        if capture:
            parts.append(("part capture logic", internal + switching))
    return [(key, 1e3 * watts) for key, watts in parts]


def component_rows(lines, values, counts, block, roles):
    """Rows of one level's table and its cell counts by label."""
    rows = []
    labels = {}
    for label, key in lines:
        keys = CAPTURE_KEYS if key is None else (key,)
        rows.append((label, {role: sum(values[role].get((block, item), 0.0) for item in keys) for role in roles}))
        # A flip-flop of d counts once, though d2 and d3 both hold it
        counted = [item for item in keys if key is not None or item != "capture data"]
        labels[label] = sum(counts.get((block, item), 0) for item in counted)
    return rows, labels


def check_clock_run(role, power, clock_only, kinds, timer, tolerance, failures):
    """The clock-only run must differ from the run only in the flip-flops'
    internal and switching power."""
    switching = [name for name, kind in kinds.items() if kind == "register" and clock_only[name][1] != 0.0]
    if switching:
        watts = sum(clock_only[name][1] for name in switching)
        failures.append(f"{role}: {len(switching)} flip-flops switch in the clock-only run "
                        f"({1e3 * watts:.3f} mW), so their outputs were not held still")
    # A clock pin's internal power depends on the state of the data pin, which
    # the clock-only run holds still, so a flip-flop whose output never moves
    # can read a few parts per million more there
    above = [name for name, kind in kinds.items()
             if kind == "register" and clock_only[name][0] > power[name][0] + 1e-4 * abs(power[name][0]) + 1e-15]
    if above:
        failures.append(f"{role}: {len(above)} flip-flops draw more internal power in the clock-only run, "
                        f"such as {above[0]}")
    residual = 0.0
    for name, kind in kinds.items():
        if kind == "register":
            residual += abs(clock_only[name][2] - power[name][2])
        else:
            residual += abs(clock_only[name][3] - power[name][3])
    gap = 100.0 * 1e3 * residual / timer if timer else 100.0
    if gap > tolerance:
        failures.append(f"{role}: the clock-only run differs by {gap:.3f}% of the total in cells other than "
                        f"the flip-flops' internal and switching power")
    return gap


# ============================================================================
# Clock tree by the gates that it feeds
# ============================================================================

# Clock gates of the tile by the side of the tile that they open, as names
# within the tile. Flip-flops on the clock without a gate count with the
# input side.
TREE_SIDES = (
    ("input side",  r"u_voq_state\.|input_port\[|u_input_gate\."),
    ("output side", r"output_port\[|u_request_register\.|u_output_gate\."),
    ("aged_mask",   r"u_aged_mask\."),
    ("busy_map",    r"u_busy_map\."),
    ("spine_port",  r"u_spine_port\."),
)
UNGATED = "ungated flip-flops"
UNGATED_SIDE = "input side"
ROOT_SIDES = ("input side", "output side")

FEEDS = (
    "Each cell of the tile's clock tree goes to the side whose gates or flip-flops its clock reaches: the "
    "input side (the gates of u_voq_state and of the request arbiters, and the flip-flops on the clock "
    "without a gate), the output side (the gates of the grant arbiters and of u_request_register), "
    "u_aged_mask, u_busy_map or u_spine_port. A cell on the free-running clock that reaches more than "
    "one side is shared. Cells below a gate belong to the side of that gate.")

ROOT_GATE = (
    "A root gate over one side would stop the free-running cells of the tree that reach that side's "
    "gates alone, in every cycle in which all of that side's gates are shut. Cells that reach the ungated "
    "flip-flops keep running, and cells below a gate are stopped already. Each gate's open share is its "
    "gated clock's toggles against its clock's in the run's activity. The side is shut at least in the "
    "cycles outside the sum of its gates' open shares and at most in those outside the largest share, "
    "so each stopped figure is given as that range. The shared cells would be parted by a tree built "
    "anew, and 'with shared' adds their power in the ratio of the side's clock sinks (gates and "
    "flip-flops) to all sinks below each cell.")


def clock_feeds(module, modules, library, kinds, failures):
    """Gate above each tree cell of one module (None on the free-running
    clock), the side of every gate, and each tree cell's sinks by side."""
    leaves = [(master, name, pins) for master, name, pins in module.instances if master not in modules]
    cells = {name: (master, pins) for master, name, pins in leaves}
    loads = defaultdict(list)
    driven = set()
    for master, name, pins in leaves:
        for pin, net in pins.items():
            if net is None:
                continue
            if pin.split("[")[0] in library.outputs[master]:
                driven.add(net)
            else:
                loads[net].append((name, master, pin))

    def outputs_of(name):
        master, pins = cells[name]
        return [net for pin, net in pins.items() if net is not None and pin.split("[")[0] in library.outputs[master]]

    gate_side = {}
    for master, name, _ in leaves:
        if kinds[name] == "gate":
            gate_side[name] = next((side for side, pattern in TREE_SIDES if re.match(pattern, name)), None)
            if gate_side[name] is None:
                failures.append(f"clock gate {name} of {module.name} opens no side of the tree split")

    # The tree's roots are the nets into its cells that no cell drives
    above = {}
    roots = {net for name, (master, pins) in cells.items() if kinds[name] == "tree"
             for pin, net in pins.items()
             if net is not None and pin.split("[")[0] not in library.outputs[master] and net not in driven}
    stack = [(net, None) for net in sorted(roots)]
    while stack:
        net, gate = stack.pop()
        for name, master, pin in loads[net]:
            kind = kinds[name]
            if kind == "tree" and name not in above:
                above[name] = gate
                stack.extend((out, gate) for out in outputs_of(name))
            elif kind == "gate" and pin == library.gates[master].get("clock"):
                stack.extend((out, name) for out in outputs_of(name))
    lost = sorted(name for name in cells if kinds[name] == "tree" and name not in above)
    if lost:
        failures.append(f"{len(lost)} clock tree cells of {module.name} are not reached from the clock, "
                        f"such as {lost[0]}")

    # Sinks below each tree cell
    sinks = {}

    def sinks_of(name):
        if name in sinks:
            return sinks[name]
        found = defaultdict(int)
        sinks[name] = found
        for net in outputs_of(name):
            for load, master, pin in loads[net]:
                kind = kinds[load]
                if kind == "register" and pin in library.registers[master]:
                    found[gate_side.get(above[name]) if above[name] else UNGATED] += 1
                elif kind == "gate" and pin == library.gates[master].get("clock"):
                    found[gate_side[load]] += 1
                elif kind == "tree":
                    for side, count in sinks_of(load).items():
                        found[side] += count
                else:
                    failures.append(f"clock tree cell {name} of {module.name} drives pin {pin} of {load}, "
                                    f"which is no clock pin of a flip-flop or gate")
        return found

    for name in above:
        sinks_of(name)
    return above, gate_side, sinks


def feed_line(gate, sinks, gate_side):
    """Line of the tree split of one tree cell."""
    if gate is not None:
        return "below a gate", gate_side[gate]
    sides = {UNGATED_SIDE if side == UNGATED else side for side in sinks}
    return "free-running", sides.pop() if len(sides) == 1 else "shared"


def gate_open_shares(saif, scope, module, modules, library, kinds, failures, role):
    """Share of the clock's cycles in which each gate of one block is open."""
    nets = saif.get(scope)
    if not nets:
        failures.append(f"{role}: the activity file holds no nets under {'/'.join(scope)}")
        return {}
    shares = {}
    gated_nets = {pins.get(library.gates[master].get("out")) for master, name, pins in module.instances
                  if master not in modules and kinds[name] == "gate"}
    tree_inputs = {}
    for master, name, pins in module.instances:
        if master not in modules and kinds[name] == "tree":
            inputs = [net for pin, net in pins.items() if pin.split("[")[0] not in library.outputs[master]]
            for pin, net in pins.items():
                if pin.split("[")[0] in library.outputs[master] and len(inputs) == 1:
                    tree_inputs[net] = inputs[0]

    def behind_gate(net):
        seen = set()
        while net in tree_inputs and net not in seen:
            seen.add(net)
            net = tree_inputs[net]
        return net in gated_nets
    for master, name, pins in module.instances:
        if master in modules or kinds[name] != "gate":
            continue
        pin_names = library.gates[master]
        clock_net = pins.get(pin_names.get("clock"))
        clock = nets.get(clock_net)
        out = nets.get(pins.get(pin_names.get("out")))
        # A gate behind a root gate that stayed shut sees no clock at all
        if clock is not None and out is not None and not clock.get("TC") and behind_gate(clock_net):
            shares[name] = 0.0
            continue
        if clock is None or out is None or not clock.get("TC"):
            failures.append(f"{role}: no clock activity at gate {name} of {'/'.join(scope)}")
            continue
        shares[name] = out.get("TC", 0) / clock["TC"]
    return shares


def share_range(low, high, digits=3, unit=""):
    low_text = f"{low:.{digits}f}"
    high_text = f"{high:.{digits}f}"
    if low_text == high_text:
        return f"{low_text}{unit}"
    return f"{low_text}-{high_text}{unit}"


# ============================================================================
# Report by component
# ============================================================================

def print_split(args, roles, scenarios, cells, masters, owners, blocks, powers, clock_powers, timer,
                library, modules, scopes, failures):
    """Sections 6 to 10: components of each level, the quiet tiles at
    partial load, the tile trees by side and the root gate estimate."""
    kinds = {name: cell_kind(masters[name], cells[name][1], library) for name in cells}
    block_module = {block: master for master, block in blocks}
    capture = {}
    for name, (block, _, _, _) in cells.items():
        pattern = SPINE_CAPTURE.get(block_module[block]) if block else None
        capture[name] = bool(pattern and owners[name] and pattern.match(owners[name]))

    # Clock-only runs against the runs
    gaps = {}
    for role in roles:
        gaps[role] = check_clock_run(role, powers[role], clock_powers[role],
                                     {name: kind for name, kind in kinds.items() if not cells[name][3]},
                                     timer[role], args.tolerance_pct, failures)

    # Milliwatts by level and component key
    values = {role: defaultdict(float) for role in roles}
    counts = defaultdict(int)
    for name, (block, _, _, is_macro) in cells.items():
        if is_macro:
            continue
        level = block or args.top
        for index, role in enumerate(roles):
            for key, milliwatts in split_cell(powers[role][name], clock_powers[role][name], kinds[name],
                                              capture[name]):
                values[role][(level, key)] += milliwatts
                if index == 0:
                    counts[(level, key)] += 1

    print("6 Tiles by component")
    print()
    print(textwrap.fill(COMPONENTS, 100))
    print()
    print(textwrap.fill(f"Clock-only runs in {args.clock_runs}: the flip-flops hold still, and the other "
                        "cells and the leakage differ from the runs by "
                        + ", ".join(f"{role} {gaps[role]:.4f}%" for role in roles)
                        + f" of the total (limit {args.tolerance_pct:g}%).", 100))
    print()
    for index, (_, block) in enumerate(blocks, 1):
        rows, labels = component_rows(TILE_COMPONENTS, values, counts, block, roles)
        added = {role: sum(value[role] for (label, key), (_, value) in zip(TILE_COMPONENTS, rows) if adds(key))
                 for role in roles}
        gates = {role: sum(values[role].get((block, key), 0.0) for key in ("gates", "capture gates"))
                 for role in roles}
        clocks = {role: sum(values[role].get((block, key), 0.0) for key in ("clock pins", "capture clock pins"))
                  for role in roles}
        labels[block] = sum(1 for name in cells if cells[name][0] == block and not cells[name][3])
        labels["all clock gates (b, d1)"] = counts[(block, "gates")] + counts[(block, "capture gates")]
        labels["all clock pins (c, d2)"] = counts[(block, "clock pins")] + counts[(block, "capture clock pins")]
        rows += [(None, None), (block, added),
                 ("all clock gates (b, d1)", gates), ("all clock pins (c, d2)", clocks)]
        print_table(f"6.{index} Tile {block} by component", rows, roles, labels, "component")

    # Quiet tiles at partial load
    tiles = [block for _, block in blocks]
    for block in args.quiet_tile:
        if block not in tiles:
            failures.append(f"quiet tile {block} is not a block of {args.top}")
    quiet = [block for block in args.quiet_tile if block in tiles]
    if quiet and "partial" in roles and "idle" in roles:
        print("7 Tiles without traffic at partial load: partial minus idle by component (mW)")
        print()
        print(f"{'component':<30}" + "".join(f" {block:>9}" for block in quiet))
        lines = list(TILE_COMPONENTS) + [(None, None), ("tile", "all")]
        for label, key in lines:
            if label is None:
                print("-" * (30 + 10 * len(quiet)))
                continue
            keys = CAPTURE_KEYS if key is None else (
                [item for _, item in TILE_COMPONENTS if adds(item)] if key == "all" else (key,))
            excess = [sum(values["partial"].get((block, item), 0.0) - values["idle"].get((block, item), 0.0)
                          for item in keys) for block in quiet]
            print(f"{label:<30}" + "".join(f" {figure(value, 9)}" for value in excess))
        print()

    # Top level
    rows, labels = component_rows(TOP_COMPONENTS, values, counts, args.top, roles)
    added = {role: sum(value[role] for _, value in rows) for role in roles}
    labels[args.top] = sum(1 for name in cells if cells[name][0] is None and not cells[name][3])
    rows += [(None, None), (args.top, added)]
    print_table(f"8 Top level {args.top} by component, without the tiles and the SRAM", rows, roles, labels,
                "component")
    total = {role: sum(value for (_, key), value in values[role].items() if adds(key)) for role in roles}
    gaps = {role: 100.0 * abs(total[role] - timer[role]) / timer[role] if timer[role] else 100.0 for role in roles}
    print(textwrap.fill("Components of both levels against the timer's total: "
                        + ", ".join(f"{role} {total[role]:.3f} mW against {timer[role]:.3f} mW, {gaps[role]:.4f}%"
                                    for role in roles)
                        + f" (limit {args.tolerance_pct:g}%)", 100))
    print()
    for role in roles:
        if gaps[role] > args.tolerance_pct:
            failures.append(f"{role}: the components add up to {total[role]:.3f} mW against the timer's "
                            f"{timer[role]:.3f} mW, {gaps[role]:.3f}% apart")

    # Tile trees by the side that they feed
    module = blocks[0][0] if blocks else None
    if module is None:
        return
    quiet_set = set(quiet)
    local_kinds = {}
    for name in cells:
        block, _, local, _ = cells[name]
        if block == blocks[0][1]:
            local_kinds[local] = kinds[name]
    above, gate_side, sinks = clock_feeds(modules[module], modules, library, local_kinds, failures)
    lines = {name: feed_line(above[name], sinks[name], gate_side) for name in above}
    order = [("free-running", side) for side, _ in TREE_SIDES] + [("free-running", "shared")] \
        + [("below a gate", side) for side, _ in TREE_SIDES]
    ungated_only = {name for name in above if above[name] is None and set(sinks[name]) == {UNGATED}}

    def dynamic(role, block, name):
        internal, switching, _, _ = powers[role][f"{block}/{name}"]
        return 1e3 * (internal + switching)

    print("9 Tile clock trees by the side that they feed (mW)")
    print()
    print(textwrap.fill(FEEDS, 100))
    print()
    for index, role in enumerate(roles, 1):
        print(f"9.{index} {role} ({run_name(scenarios[role])})")
        print()
        heading = f"{'tree cells':<30} {'cells':>7}" + "".join(f" {block:>9}" for block in tiles)
        print(heading)
        for kind, side in order + [(None, None), ("all", None)]:
            if kind is None:
                print("-" * len(heading))
                continue
            if kind == "all":
                label, members = "tile tree", set(above)
            else:
                label = f"{kind}, {side}"
                members = {name for name, line in lines.items() if line == (kind, side)}
            figures = [sum(dynamic(role, block, name) for name in members) for block in tiles]
            print(f"{label:<30} {len(members):>7}" + "".join(f" {figure(value, 9)}" for value in figures))
            if (kind, side) == ("free-running", UNGATED_SIDE) and ungated_only:
                members = ungated_only
                figures = [sum(dynamic(role, block, name) for name in members) for block in tiles]
                print(f"{'free-running, of which ungated':<30} {len(members):>7}"
                      + "".join(f" {figure(value, 9)}" for value in figures))
        print()

    # Root gates over the input and output sides
    estimate_roles = [role for role in ("idle", "partial") if role in roles]
    if not estimate_roles:
        return
    free = [name for name in above if above[name] is None]
    exclusive = {side: [name for name in free if set(sinks[name]) == {side}] for side in ROOT_SIDES}
    shared = {side: [(name, sinks[name][side] / sum(sinks[name].values())) for name in free
                     if sinks[name].get(side) and set(sinks[name]) != {side}] for side in ROOT_SIDES}
    gates_of = {side: sorted(name for name, owner_side in gate_side.items() if owner_side == side)
                for side in ROOT_SIDES}

    print("10 Root gates over the input and output sides of each tile (mW)")
    print()
    print(textwrap.fill(ROOT_GATE, 100))
    print()
    print(f"{'side':<12} {'gates':>6} {'own cells':>10} {'shared cells':>13}")
    for side in ROOT_SIDES:
        print(f"{side:<12} {len(gates_of[side]):>6} {len(exclusive[side]):>10} {len(shared[side]):>13}")
    print()
    for index, role in enumerate(estimate_roles, 1):
        run = run_name(scenarios[role])
        try:
            _, saif = read_saif(f"{args.runs}/{run}.saif")
        except OSError as error:
            failures.append(f"{role}: run {run}: {error.strerror}: {error.filename}")
            continue
        print(f"10.{index} {role} ({run})")
        print()
        heading = f"{'tile':<9}"
        for side in ROOT_SIDES:
            heading += f" | {side + ' open':>17} {'own':>12} {'with shared':>12} {'gates':>12}"
        print(heading)
        sums = defaultdict(float)
        for block in tiles:
            shares = gate_open_shares(saif, tuple(scopes[role].split("/")) + (block,), modules[module], modules,
                                      library, local_kinds, failures, role)
            line = f"{block:<9}"
            for side in ROOT_SIDES:
                opens = [shares.get(name, 1.0) for name in gates_of[side]]
                shut_low = 1.0 - min(1.0, sum(opens))
                shut_high = 1.0 - max(opens, default=0.0)
                own = sum(dynamic(role, block, name) for name in exclusive[side])
                part = own + sum(ratio * dynamic(role, block, name) for name, ratio in shared[side])
                gates = sum(dynamic(role, block, name) for name in gates_of[side])
                for label, value in (("own", own), ("with shared", part), ("gates", gates)):
                    sums[(side, label, "low")] += value * shut_low
                    sums[(side, label, "high")] += value * shut_high
                line += (f" | {share_range(100 * (1 - shut_high), 100 * min(1.0, sum(opens)), 1, '%'):>17}"
                         f" {share_range(own * shut_low, own * shut_high):>12}"
                         f" {share_range(part * shut_low, part * shut_high):>12}"
                         f" {share_range(gates * shut_low, gates * shut_high):>12}")
            print(line + (" (quiet)" if block in quiet_set else ""))
        line = f"{'all':<9}"
        for side in ROOT_SIDES:
            line += f" | {'':>17}" + "".join(
                f" {share_range(sums[(side, label, 'low')], sums[(side, label, 'high')]):>12}"
                for label in ("own", "with shared", "gates"))
        print("-" * len(line))
        print(line)
        print()
    shut = [f"{1e3 * sum(dynamic('idle', block, name) for name in gate_side) / len(gate_side):.2f} uW"
            for block in tiles[:1] if "idle" in roles and gate_side]
    if shut:
        print(textwrap.fill(f"The 'gates' columns give the power of the side's own gates in the same cycles, "
                            f"which a shut root gate would also stop. A root gate itself draws about what a "
                            f"shut gate of {tiles[0]} draws at idle, {shut[0]} on average with its gated net.",
                            100))
        print()


def main():
    parser = argparse.ArgumentParser(description="Break the top's cell power down by tile and group.")
    parser.add_argument("--scenarios", required=True, help="role and plusargs of each scenario")
    parser.add_argument("--runs", required=True, help="folder of the runs' power results and instance reports")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top and its blocks")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of the cells")
    parser.add_argument("--tolerance-pct", type=float, required=True,
                        help="largest gap between the groups' sum and the timer's total")
    parser.add_argument("--clock-runs", required=True,
                        help="folder of the clock-only runs' instance reports, by the same run names")
    parser.add_argument("--quiet-tile", action="append", default=[],
                        help="block without traffic in the partial run")
    args = parser.parse_args()

    failures = []
    scenarios = read_scenarios(args.scenarios)
    roles = [role for role in ROLES if role in scenarios]
    for role in ROLES:
        if role not in scenarios:
            failures.append(f"{args.scenarios} names no {role} scenario")

    # Netlists and groups of each cell
    library = read_liberty(args.liberty)
    outputs, macros = library.outputs, library.macros
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"power_breakdown: no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    blocks = [(master, name) for master, name, _ in top.instances if master in modules]
    for module in [args.top] + sorted({master for master, _ in blocks}):
        if module not in GROUPS:
            sys.exit(f"power_breakdown: no groups for module {module}")
    try:
        attribution = {module: attribute(modules[module], modules, outputs)
                       for module in [args.top] + sorted({master for master, _ in blocks})}
    except ValueError as error:
        sys.exit(f"power_breakdown: {error}")

    # Every leaf cell by its full name: block (none for the top's own),
    # group, name within the block, and whether it is a macro
    cells = {}
    masters = {}
    owners = {}
    for name, (group, _, master, owner) in attribution[args.top].items():
        cells[name] = (None, group, name, master in macros)
        masters[name] = master
        owners[name] = owner
    for module, block in blocks:
        for name, (group, _, master, owner) in attribution[module].items():
            cells[f"{block}/{name}"] = (block, group, name, master in macros)
            masters[f"{block}/{name}"] = master
            owners[f"{block}/{name}"] = owner

    # Power of each scenario's cells by group
    sums = {}
    powers = {}
    clock_powers = {}
    timer = {}
    scopes = {}
    for role in roles:
        run = run_name(scenarios[role])
        path = f"{args.runs}/{run}.instances.txt"
        result = f"{args.runs}/{run}.power.tsv"
        try:
            power = read_instances(path, failures, role)
            rows = read_result(result)
        except OSError as error:
            failures.append(f"{role}: run {run}: {error.strerror}: {error.filename}")
            continue
        if power is None:
            continue
        if len(rows) != 1:
            failures.append(f"{role}: {result} holds {len(rows)} scopes, not one")
            continue

        missing = [name for name in cells if name not in power]
        extra = [name for name in power if name not in cells]
        if missing:
            by_block = defaultdict(int)
            for name in missing:
                by_block[cells[name][0] or args.top] += 1
            listed = ", ".join(f"{block} {count}" for block, count in sorted(by_block.items()))
            failures.append(f"{role}: {len(missing)} cells of the netlists are not in {path} ({listed})")
        if extra:
            failures.append(f"{role}: {len(extra)} cells of {path} are not in the netlists, "
                            f"such as {extra[0]}")
        if missing or extra:
            continue

        totals = defaultdict(float)
        for name, (_, _, _, watts) in power.items():
            block, group, _, is_macro = cells[name]
            if is_macro:
                totals[("macro",)] += 1e3 * watts
                continue
            totals[(block or args.top, group)] += 1e3 * watts
        sums[role] = totals
        powers[role] = power
        row = rows[0]
        timer[role] = float(row["total_mw"]) - float(row["macro_mw"]) - float(row["pad_mw"])
        scopes[role] = row["scope"]

        # Clock-only run of the same activity
        clock_path = f"{args.clock_runs}/{run}.instances.txt"
        try:
            clock_only = read_instances(clock_path, failures, role)
        except OSError as error:
            failures.append(f"{role}: clock-only run {run}: {error.strerror}: {error.filename}")
            continue
        if clock_only is None:
            continue
        if clock_only.keys() != power.keys():
            failures.append(f"{role}: {clock_path} does not report the same cells as {path}")
            continue
        clock_powers[role] = clock_only

    # Top level: each block whole, then the top's groups
    done = [role for role in roles if role in sums]
    top_rules, top_other = GROUPS[args.top]
    top_groups = [group for group, _ in top_rules] + [top_other]
    rows = []
    counts = {}
    for master, block in blocks:
        rows.append((block, {role: sum(value for key, value in sums[role].items() if key[0] == block)
                             for role in done}))
        counts[block] = sum(1 for owner, _, _, is_macro in cells.values() if owner == block and not is_macro)
    for group in top_groups:
        rows.append((group, {role: sums[role].get((args.top, group), 0.0) for role in done}))
        counts[group] = sum(1 for owner, kind, _, is_macro in cells.values()
                            if owner is None and kind == group and not is_macro)
    added = {role: sum(values[role] for _, values in rows) for role in done}
    rows.append((None, None))
    rows.append(("sum of groups", added))
    rows.append(("timer's total", {role: timer[role] for role in done}))

    print(f"Standard-cell power by group at TT, {args.top} with {len(blocks)} routed tiles")
    print("Runs: " + ", ".join(f"{role} {run_name(scenarios[role])}" for role in roles)
          + f", in {args.runs}, and their clock-only runs in {args.clock_runs}")
    print()
    print(textwrap.fill(ATTRIBUTION, 100))
    print()
    if done:
        print_table("1 Top level", rows, done, counts)
        gaps = {role: 100.0 * abs(added[role] - timer[role]) / timer[role] if timer[role] else 100.0
                for role in done}
        print("Groups against the timer's total: "
              + ", ".join(f"{role} {gaps[role]:.4f}%" for role in done)
              + f" (limit {args.tolerance_pct:g}%)")
        for role in done:
            if gaps[role] > args.tolerance_pct:
                failures.append(f"{role}: the groups add up to {added[role]:.3f} mW against the timer's "
                                f"{timer[role]:.3f} mW, {gaps[role]:.3f}% apart")
        print("SRAM macros, estimate and not in the groups: "
              + ", ".join(f"{role} {sums[role].get(('macro',), 0.0):.3f} mW" for role in done))
        print()

        # Clock tree by level
        tree = defaultdict(lambda: defaultdict(float))
        tree_counts = defaultdict(int)
        for name, (block, group, local, _) in cells.items():
            if group not in TREE_GROUPS:
                continue
            kind = next((label for label, pattern in TREE_LEVELS if re.match(pattern, local)),
                        "unnamed cells on the tree")
            label = f"{'tiles' if block else 'top'}, {kind}"
            tree_counts[label] += 1
            for role in done:
                tree[label][role] += 1e3 * powers[role][name][3]
        order = [f"{side}, {kind}" for side in ("top", "tiles")
                 for kind in ("root and branch buffers", "SRAM clock buffer", "leaf buffers",
                              "unnamed cells on the tree")]
        rows = [(label, tree[label]) for label in order if label in tree]
        rows.append((None, None))
        rows.append(("all clock trees", {role: sum(values[role] for values in tree.values()) for role in done}))
        tree_counts["all clock trees"] = sum(tree_counts.values())
        print_table("2 Clock tree by level (tiles: all eight together)", rows, done, tree_counts)

        # Each tile by unit
        for master, block in blocks:
            rules, other = GROUPS[master]
            names = [group for group, _ in rules] + [other]
            rows = [(group, {role: sums[role].get((block, group), 0.0) for role in done}) for group in names]
            rows.append((None, None))
            rows.append((block, {role: sum(values[role] for _, values in rows[:-1]) for role in done}))
            tile_counts = {group: 0 for group in names}
            for owner, group, _, is_macro in cells.values():
                if owner == block and not is_macro:
                    tile_counts[group] += 1
            tile_counts[block] = sum(tile_counts.values())
            print_table(f"3.{blocks.index((master, block)) + 1} Tile {block} by unit", rows, done, tile_counts)

        # Partial minus idle of each unit across the tiles
        if "partial" in done and "idle" in done and blocks:
            module = blocks[0][0]
            tiles = [block for master, block in blocks if master == module]
            rules, other = GROUPS[module]
            names = [group for group, _ in rules] + [other]
            print("4 Partial minus idle by tile unit (mW)")
            print()
            print(f"{'group':<30}" + "".join(f" {block:>9}" for block in tiles))
            for group in names + [None]:
                values = [sum(sums[role].get((block, kind), 0.0) * sign
                              for role, sign in (("partial", 1), ("idle", -1))
                              for kind in ([group] if group else names))
                          for block in tiles]
                print(f"{group or 'tile':<30}" + "".join(f" {figure(value, 9)}" for value in values))
            print()

        # How unnamed cells were attributed
        print("5 Attribution of cells")
        print()
        print(f"{'module':<12} {'by name':>9} {'fan-out':>9} {'fan-in':>9} {'neither':>9}")
        for module, table in attribution.items():
            tally = defaultdict(int)
            for _, how, _, _ in table.values():
                tally[how] += 1
            print(f"{module:<12}" + "".join(f" {tally[how]:>9}" for how in ("name", "fan-out", "fan-in", "neither")))
        print()

        # Components, from the runs whose clock-only run is complete
        split = [role for role in done if role in clock_powers]
        if split:
            print_split(args, split, scenarios, cells, masters, owners, blocks, powers, clock_powers, timer,
                        library, modules, scopes, failures)

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("POWER BREAKDOWN FAIL")
        return 1
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
