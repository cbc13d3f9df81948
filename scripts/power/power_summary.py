#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_summary.py
# Idle and partial-load power against full load
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

ROLES = ("full", "idle", "partial")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_scenarios(path):
    scenarios = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                role, plusargs = line.split(None, 1)
                scenarios[role] = plusargs
    return scenarios


def bench_verdict(log):
    if not os.path.exists(log):
        return "no log"
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]

    # The simulator's own warnings may follow the bench's verdict
    lines = [line for line in lines if not re.match(r"^\S+: warning: ", line)]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def saif_window_ns(path):
    with open(path) as handle:
        head = handle.read(2000)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        return None
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def read_result(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            values = line.rstrip("\n").split("\t")
            rows.append(dict(zip(header, values)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge the power ratios of the bench's scenarios.")
    parser.add_argument("--scenarios", required=True, help="role and plusargs of each scenario")
    parser.add_argument("--runs", required=True, help="folder of the runs' logs, activity and power")
    parser.add_argument("--label", required=True, help="what the figures cover")
    parser.add_argument("--from-ns", type=float, required=True, help="start of the window")
    parser.add_argument("--annotated-pct", type=float, required=True, help="least share of annotated pins")
    parser.add_argument("--idle-pct", type=float, required=True, help="idle limit, percent of full load")
    parser.add_argument("--partial-pct", type=float, required=True, help="partial-load limit, percent of full load")
    parser.add_argument("--note", action="append", default=[], help="line printed under the table")
    args = parser.parse_args()

    failures = []
    scenarios = read_scenarios(args.scenarios)
    for role in ROLES:
        if role not in scenarios:
            failures.append(f"{args.scenarios} names no {role} scenario")

    # Figures of each scenario
    figures = {}
    for role in ROLES:
        if role not in scenarios:
            continue
        run = run_name(scenarios[role])
        log = os.path.join(args.runs, f"{run}.log")
        result = os.path.join(args.runs, f"{run}.power.tsv")
        saif = os.path.join(args.runs, f"{run}.saif")

        problem = bench_verdict(log)
        if problem:
            failures.append(f"{role}: run {run}: {problem}")
            continue
        if not os.path.exists(result) or not os.path.exists(saif):
            failures.append(f"{role}: run {run} has no power result")
            continue
        rows = read_result(result)
        if not rows:
            failures.append(f"{role}: run {run}: the timer reported no scope")
            continue

        cells = sum(float(row["total_mw"]) - float(row["macro_mw"]) - float(row["pad_mw"]) for row in rows)
        macro = sum(float(row["macro_mw"]) for row in rows)
        shares = [100.0 * int(row["annotated"]) / max(int(row["pins"]), 1) for row in rows]
        annotated = min(shares)
        figures[role] = {"run": run, "cells": cells, "macro": macro, "annotated": annotated,
                         "window": saif_window_ns(saif), "rows": rows}
        if annotated < args.annotated_pct:
            failures.append(f"{role}: activity annotates {annotated:.1f}% of the pins of some scope, "
                            f"under {args.annotated_pct:g}%")

    # Ratios against full load
    limits = {"idle": args.idle_pct, "partial": args.partial_pct}
    full = figures.get("full", {}).get("cells")
    if full is not None and full <= 0:
        failures.append("full load gives no power")
        full = None
    for role, limit in limits.items():
        if role in figures and full:
            ratio = 100.0 * figures[role]["cells"] / full
            figures[role]["ratio"] = ratio
            if ratio > limit:
                failures.append(f"{role}: {ratio:.1f}% of full load, over {limit:g}%")
    if "full" in figures:
        figures["full"]["ratio"] = 100.0

    # Table
    print(f"Standard-cell power at TT, {args.label}")
    print(f"Activity window: from {args.from_ns:g} ns after the start of each run to its end")
    print()
    print(f"{'scenario':<9} {'run':<16} {'window_ns':>9} {'cells_mw':>9} {'ratio':>7} {'limit':>6} "
          f"{'annotated':>9} {'sram_mw (estimate)':>18}")
    for role in ROLES:
        if role not in figures:
            print(f"{role:<9} {'--':<16}")
            continue
        item = figures[role]
        window = f"{item['window']:.1f}" if item["window"] else "--"
        ratio = f"{item['ratio']:.1f}%" if "ratio" in item else "--"
        limit = f"{limits[role]:g}%" if role in limits else ""
        print(f"{role:<9} {item['run']:<16} {window:>9} {item['cells']:>9.3f} {ratio:>7} {limit:>6} "
              f"{item['annotated']:>8.1f}% {item['macro']:>18.3f}")

    # Scopes of a level that is reported copy by copy
    scopes = [row["scope"] for row in next(iter(figures.values()))["rows"]] if figures else []
    if len(scopes) > 1:
        print()
        print(f"{'scope':<24}" + "".join(f" {role + '_mw':>11}" for role in ROLES if role in figures))
        for index, scope in enumerate(scopes):
            cells = [float(figures[role]["rows"][index]["total_mw"]) - float(figures[role]["rows"][index]["macro_mw"])
                     - float(figures[role]["rows"][index]["pad_mw"]) for role in ROLES if role in figures]
            print(f"{scope:<24}" + "".join(f" {value:>11.3f}" for value in cells))

    print()
    print("SRAM power comes from the macro's Liberty view, is an estimate, and is not in the ratios.")
    for note in args.note:
        print(note)
    print()

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("POWER FAIL")
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
