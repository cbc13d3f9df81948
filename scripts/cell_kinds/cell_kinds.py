#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_kinds.py
# Top cells by kind at each layout stage
# ----------------------------------------------------------------------------

import os
import shlex
import subprocess
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kinds  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# Stages: key, column heading, variable, file in CELLS_STAGE_DIR
STAGES = (
    ("synth", "Synthesis", "CELLS_SYNTH_DB", "1_synth.odb"),
    ("place", "Placed", "CELLS_PLACE_DB", "3_place.odb"),
    ("cts", "Tree", "CELLS_CTS_DB", "4_cts.odb"),
    ("grt", "Global route", "CELLS_GRT_DB", "5_1_grt.odb"),
    ("final", "Final", "CELLS_FINAL_DB", "6_final.odb"),
)
FLAVOURS = ("LVT", "RVT", "SLVT")


def fail(message):
    print("CELL KINDS FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "").strip()
    if value:
        return value
    if default is None:
        fail("%s is not set" % name)
    return default


def kit_libs(corner):
    library_dir = os.path.join(setting("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    names = []
    for flavour in FLAVOURS:
        names += ["asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz" % (flavour, corner),
                  "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (flavour, corner),
                  "asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz" % (flavour, corner),
                  "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (flavour, corner),
                  "asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz" % (flavour, corner)]
    names.append("fakeram7_64x256.lib")
    return [os.path.join(library_dir, name) for name in names]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_inputs():
    stage_dir = os.environ.get("CELLS_STAGE_DIR", "").strip()
    inputs = {}
    for key, heading, variable, file_name in STAGES:
        inputs[key] = setting(variable, os.path.join(stage_dir, file_name) if stage_dir else None)
    inputs["spef"] = setting("CELLS_FINAL_SPEF", os.path.join(stage_dir, "6_final.spef") if stage_dir else None)
    inputs["sdc"] = setting("CELLS_FINAL_SDC", os.path.join(stage_dir, "6_final.sdc") if stage_dir else None)
    inputs["lef"] = setting("CELLS_TILE_LEF")
    inputs["out"] = setting("CELLS_OUT_DIR")
    inputs["session"] = setting("CELLS_SESSION")
    views = os.path.dirname(inputs["lef"])
    inputs["slow_libs"] = setting("CELLS_SLOW_LIBS", " ".join(
        kit_libs("SS") + [os.path.join(views, "sched_tile_slow.lib")])).split()
    inputs["fast_libs"] = setting("CELLS_FAST_LIBS", " ".join(
        kit_libs("FF") + [os.path.join(views, "sched_tile_fast.lib")])).split()
    inputs["timeout"] = int(setting("CELLS_TIMEOUT", "1800"))

    files = [(heading + " stage", inputs[key]) for key, heading, variable, file_name in STAGES]
    files += [("final parasitics", inputs["spef"]), ("final constraints", inputs["sdc"]),
              ("tile LEF", inputs["lef"])]
    files += [("library", path) for path in inputs["slow_libs"] + inputs["fast_libs"]]
    for role, path in files:
        if not os.path.isfile(path):
            fail("%s file %s is missing" % (role, path))
    return inputs


def tile_macro(lef):
    size = None
    pins = set()
    inside = False
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", "sched_tile"]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"]:
                pins.add(words[1])
            elif inside and words[:2] == ["END", "sched_tile"]:
                break
    if size is None:
        fail("tile LEF %s holds no macro sched_tile" % lef)
    return size, pins


# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------

def run_session(inputs, script, log, variables):
    environment = dict(os.environ)
    environment.update(variables)
    command = shlex.split(inputs["session"]) + [os.path.join(HERE, script)]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdin=subprocess.DEVNULL,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=inputs["timeout"])
    except subprocess.TimeoutExpired:
        fail("%s timed out after %d s, see %s" % (script, inputs["timeout"], log))
    except OSError as error:
        fail("%s did not start (%s)" % (script, error))
    if result.returncode != 0:
        fail("%s ended with status %d, see %s" % (script, result.returncode, log))
    return time.time() - start


def read_hold_paths(path, log):
    paths = {}
    written = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                paths[fields[1]] = tuple(fields[2:5])
            elif fields[0] == "end":
                written = int(fields[1])
    if written != len(paths):
        fail("hold path table %s is incomplete, see %s" % (path, log))
    return paths


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def stage_rows(stage, hold_paths, tally):
    rows = {row: [0, 0.0] for row in kinds.ROWS + kinds.ASIDE_ROWS}
    fixed = {"logic": "Synthesized logic", "register": "Registers", "clock gate": "Clock gates",
             "tie": "Tie cells", "clock": "Clock tree and SRAM clock buffer",
             "axi delay": "AXI clock delay", "port": "Port buffers",
             "cone": "Rebuilt cones (setup)", "unclassified": "Unclassified",
             "tap": "Taps and end caps", "fill": "Fill, aside"}
    hold_labels = dict(kinds.HOLD_GROUPS)
    assigned = []
    for name, (master, master_type, area) in stage.instances.items():
        kind = stage.kinds[name]
        if kind == "macro":
            continue
        if kind in fixed:
            row = fixed[kind]
        elif kind in ("placement", "slew"):
            group = "elsewhere"
            if name in stage.traced:
                group = kinds.buffer_group(stage.root(stage.inputs[name][0]),
                                           stage.load_classes(stage.outputs[name][0]))
            row = ("Placement buffers, " if kind == "placement" else "Slew buffers, ") + group
        elif kind == "hold":
            path = hold_paths.get(name, ("-", "-", "-"))
            if path[0] != "-":
                group = kinds.hold_group_by_path(path[0], path[1])
                tally["path"].add(name)
            else:
                inputs = stage.inputs.get(name, [])
                outputs = stage.outputs.get(name, [])
                root = stage.root(inputs[0]) if inputs else "none"
                loads = stage.load_classes(outputs[0]) if outputs else frozenset()
                group = kinds.hold_group_by_loads(root, loads)
                tally["loads"].add(name)
            row = hold_labels[group]
        else:
            row = "Unclassified"
        rows[row][0] += 1
        rows[row][1] += area
        assigned.append((name, master, kind, row, area))
    return rows, assigned


def check_stage(heading, stage, rows, lef_macro):
    if not stage.complete:
        fail("%s stage: the instance list is incomplete" % heading)
    size, pins = lef_macro
    if "sched_tile" not in stage.masters:
        fail("%s stage holds no sched_tile master" % heading)
    width, height, master_pins = stage.masters["sched_tile"]
    if abs(width - size[0]) > 0.001 or abs(height - size[1]) > 0.001 or master_pins != pins:
        fail("%s stage: sched_tile is %.3f by %.3f um with %d pins, the tile LEF %.3f by %.3f um with %d"
             % (heading, width, height, len(master_pins), size[0], size[1], len(pins)))

    # Standard cells by master type, apart from the name rules
    cells = sum(1 for master, master_type, area in stage.instances.values()
                if master_type.startswith("CORE")
                and not master_type.startswith(("CORE_WELLTAP", "CORE_SPACER")))
    counted = sum(rows[row][0] for row in kinds.ROWS)
    if cells != counted:
        fail("%s stage: %d standard cells by master type, %d in the rows" % (heading, cells, counted))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value, decimals):
    if decimals == 0:
        return "{:,}".format(value)
    return "0" if value == 0 else "{:,.{}f}".format(value, decimals)


def simple_table(headings, body, total, aside):
    heading_lines = [heading.split() if index else [heading] for index, heading in enumerate(headings)]
    depth = max(len(words) for words in heading_lines)
    all_rows = body + [total] + aside
    widths = [max([len(word) for word in heading_lines[column]] + [len(row[column]) for row in all_rows])
              for column in range(len(headings))]
    widths[0] = max(widths[0], 37)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [rule]
    for level in range(depth):
        lines.append(line([words[level] if level < len(words) else "" for words in heading_lines]))
    lines.append(rule)
    lines += [line(row) for row in all_rows]
    lines.append(rule)
    return "\n".join(lines)


def tables(results, tally):
    headings = ["Kind"] + [heading for key, heading, variable, file_name in STAGES]
    text = []
    for title, field, decimals in (("The table below gives the count of each kind at each stage.", 0, 0),
                                   ("The areas of the same kinds are given below in um2.", 1, 1)):
        body = [[row] + [number(results[key][row][field], decimals) for key, *rest in STAGES]
                for row in kinds.ROWS]
        total = ["Total"] + [number(sum(results[key][row][field] for row in kinds.ROWS), decimals)
                             for key, *rest in STAGES]
        aside = [[row] + [number(results[key][row][field], decimals) for key, *rest in STAGES]
                 for row in kinds.ASIDE_ROWS]
        text += [title, "", simple_table(headings, body, total, aside), ""]
    note = ("Hold buffers are grouped by the worst hold path through them at FF on the "
            "final stage's parasitics (%s buffers), and a buffer of an earlier stage takes "
            "the group of the same buffer there. Hold buffers that the final stage no "
            "longer holds, or that no timed path passes, are grouped by their root driver "
            "and final loads (%s buffers)." % (number(len(tally["path"]), 0),
                                               number(len(tally["loads"]), 0)))
    text.append(textwrap.fill(note, 76))
    return "\n".join(text)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    started = time.time()
    inputs = read_inputs()
    out = inputs["out"]
    os.makedirs(out, exist_ok=True)
    lef_macro = tile_macro(inputs["lef"])

    # Hold paths of the final stage
    hold_table = os.path.join(out, "hold_paths.tsv")
    hold_log = os.path.join(out, "hold_paths.log")
    seconds = run_session(inputs, "hold_paths.tcl", hold_log, {
        "CELLS_DB": inputs["final"], "CELLS_SPEF": inputs["spef"], "CELLS_SDC": inputs["sdc"],
        "CELLS_SLOW_LIBS": " ".join(inputs["slow_libs"]),
        "CELLS_FAST_LIBS": " ".join(inputs["fast_libs"]), "CELLS_OUT": hold_table})
    hold_paths = read_hold_paths(hold_table, hold_log)
    print("Hold paths: %d hold buffers in %.1f s" % (len(hold_paths), seconds))

    # Stages
    results = {}
    tally = {"path": set(), "loads": set()}
    for key, heading, variable, file_name in STAGES:
        cell_table = os.path.join(out, "stage_%s.tsv" % key)
        log = os.path.join(out, "stage_%s.log" % key)
        seconds = run_session(inputs, "stage_cells.tcl", log,
                              {"CELLS_DB": inputs[key], "CELLS_OUT": cell_table})
        stage = kinds.Stage(cell_table)
        rows, assigned = stage_rows(stage, hold_paths, tally)
        check_stage(heading, stage, rows, lef_macro)
        with open(os.path.join(out, "kinds_%s.tsv" % key), "w") as handle:
            for name, master, kind, row, area in sorted(assigned):
                handle.write("%s\t%s\t%s\t%s\t%.5f\n" % (name, master, kind, row, area))
        results[key] = rows
        macros = sum(1 for kind in stage.kinds.values() if kind == "macro")
        print("%s (%s): %s instances, %s standard cells, %s taps and end caps, %s fill, %d macros, %.1f s"
              % (heading, inputs[key], number(len(stage.instances), 0),
                 number(sum(rows[row][0] for row in kinds.ROWS), 0),
                 number(rows["Taps and end caps"][0], 0), number(rows["Fill, aside"][0], 0),
                 macros, seconds))

    text = tables(results, tally)
    with open(os.path.join(out, "tables.rst"), "w") as handle:
        handle.write(text + "\n")
    print()
    print(text)
    print()
    print("Run time %.1f s" % (time.time() - started))

    # A cell that no rule names may belong to a step that the rows do not know
    unclassified = {key: results[key]["Unclassified"][0] for key, *rest in STAGES}
    if any(unclassified.values()):
        fail("unclassified cells at %s, listed as unclassified in %s/kinds_*.tsv"
             % (", ".join("%s %d" % (key, count) for key, count in unclassified.items() if count), out))
    print("CELL KINDS PASS")


if __name__ == "__main__":
    main()
