#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Cell power of the top by tile and group
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
import textwrap
from collections import defaultdict, deque

from power_summary import ROLES, read_result, read_scenarios, run_name
from saif_pins import read_netlists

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
# Liberty
# ============================================================================

LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|pg_pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)"
    r"|\b(memory)\s*\("
    r"|\bis_macro_cell\s*:\s*\"?(true)")


def read_liberty(paths):
    """Output pins of every cell, and the cells that are macros."""
    outputs = {}
    macros = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            keyword, name, direction, memory, macro = match.groups()
            if keyword == "cell":
                cell = name
                pin = None
                outputs.setdefault(cell, set())
            elif keyword in ("pin", "bus"):
                pin = name.split("[")[0]
            elif keyword == "pg_pin":
                pin = None
            elif direction and cell and pin and direction == "output":
                outputs[cell].add(pin)
            elif (memory or macro) and cell:
                macros.add(cell)
    return outputs, macros


# ============================================================================
# Attribution of unnamed cells
# ============================================================================

def group_of(rules, other, name):
    for group, pattern in rules:
        if re.match(pattern, name):
            return group
    return other


def attribute(module, modules, outputs):
    """Group of each leaf cell of one module, and how it was found."""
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
    queue = deque()
    for index, (_, name, _) in enumerate(leaves):
        if NAMED.match(name):
            groups[index] = group_of(rules, other, name)
            how[index] = "name"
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
                    queue.append(load)

    for index in range(len(leaves)):
        if groups[index] is None:
            groups[index] = other
            how[index] = "neither"
    return {name: (groups[index], how[index], master) for index, (master, name, _) in enumerate(leaves)}


# ============================================================================
# Report by instance
# ============================================================================

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
HEADER = (re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$"),
          re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$"),
          re.compile(r"^-+$"))


def read_instances(path, failures, role):
    """Total power in watts of each instance, of the one scope in the file."""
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
                power[name] = float(match.group(4))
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


def print_table(title, rows, roles, counts):
    print(title)
    print()
    heading = f"{'group':<30} {'cells':>7}" + "".join(f" {role + '_mw':>11}" for role in roles)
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


def main():
    parser = argparse.ArgumentParser(description="Break the top's cell power down by tile and group.")
    parser.add_argument("--scenarios", required=True, help="role and plusargs of each scenario")
    parser.add_argument("--runs", required=True, help="folder of the runs' power results and instance reports")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top and its blocks")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of the cells")
    parser.add_argument("--tolerance-pct", type=float, required=True,
                        help="largest gap between the groups' sum and the timer's total")
    args = parser.parse_args()

    failures = []
    scenarios = read_scenarios(args.scenarios)
    roles = [role for role in ROLES if role in scenarios]
    for role in ROLES:
        if role not in scenarios:
            failures.append(f"{args.scenarios} names no {role} scenario")

    # Netlists and groups of each cell
    outputs, macros = read_liberty(args.liberty)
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
    for name, (group, _, master) in attribution[args.top].items():
        cells[name] = (None, group, name, master in macros)
    for module, block in blocks:
        for name, (group, _, master) in attribution[module].items():
            cells[f"{block}/{name}"] = (block, group, name, master in macros)

    # Power of each scenario's cells by group
    sums = {}
    powers = {}
    timer = {}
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
        for name, watts in power.items():
            block, group, _, is_macro = cells[name]
            if is_macro:
                totals[("macro",)] += 1e3 * watts
                continue
            totals[(block or args.top, group)] += 1e3 * watts
        sums[role] = totals
        powers[role] = power
        row = rows[0]
        timer[role] = float(row["total_mw"]) - float(row["macro_mw"]) - float(row["pad_mw"])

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
    print("Runs: " + ", ".join(f"{role} {run_name(scenarios[role])}" for role in roles))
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
                tree[label][role] += 1e3 * powers[role][name]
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
            for _, how, _ in table.values():
                tally[how] += 1
            print(f"{module:<12}" + "".join(f" {tally[how]:>9}" for how in ("name", "fan-out", "fan-in", "neither")))
        print()

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("POWER BREAKDOWN FAIL")
        return 1
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
