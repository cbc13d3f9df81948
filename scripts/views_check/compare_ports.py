#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_ports.py
# Port slack and pins of the views against the layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flat", nargs=2, action="append", metavar=("CORNER", "LOG"), required=True)
parser.add_argument("--view", nargs=2, action="append", metavar=("CORNER", "LOG"), required=True)
parser.add_argument("--layout-pins", required=True)
parser.add_argument("--view-pins", required=True)
parser.add_argument("--optimism", type=float, required=True)
parser.add_argument("--spread", type=float, required=True)
arguments = parser.parse_args()

GROUPS = ("status_in", "status_out", "grant_out", "axi_in", "axi_out", "scan_in", "scan_out", "reset_in")
CHECKS = ("setup", "hold")

# Reset ports are timed as asynchronous in the layout and through a setup
# arc in the view, so they are listed and not compared
LISTED = {"reset_in"}

failures = []


def read_report(path, label):
    if not os.path.exists(path):
        failures.append("%s: missing" % os.path.basename(path))
        return None
    found = {}
    complete = False
    for line in open(path):
        if line.startswith("Port timing complete"):
            complete = True
        if re.match(r"\[?ERROR", line) or line.startswith("Error"):
            failures.append("%s: %s" % (os.path.basename(path), line.strip()))
        match = re.match(r"%s (\S+)\s+(setup|hold)\s+(\d+) ports\s+(?:(-?[\d.]+)\s+([\d.]+)|no timed path)" % label, line)
        if match:
            slack = float(match.group(4)) if match.group(4) else None
            credit = float(match.group(5)) if match.group(5) else None
            found[(match.group(1), match.group(2))] = (int(match.group(3)), slack, credit)
    if not complete:
        failures.append("%s: the session did not complete" % os.path.basename(path))
        return None
    for group in GROUPS:
        for check in CHECKS:
            if (group, check) not in found:
                failures.append("%s: no %s %s figure of %s" % (os.path.basename(path), label, check, group))
    return found


def figure(value):
    return "%9.1f" % value if value is not None else "     none"


# Slack by corner, group and check
print("%-6s %-10s %-5s %9s %7s %9s %9s %8s" % ("corner", "group", "check", "flat", "credit", "uncredit", "view", "diff"))
compared = 0
mismatches = 0
for (corner, flat_log), (view_corner, view_log) in zip(arguments.flat, arguments.view):
    if corner != view_corner:
        sys.exit("compare_ports: corners %s and %s are not paired" % (corner, view_corner))
    credited = read_report(flat_log, "slack")
    uncredited = read_report(flat_log, "uncredited")
    view = read_report(view_log, "slack")
    if credited is None or uncredited is None or view is None:
        continue
    for group in GROUPS:
        for check in CHECKS:
            key = (group, check)
            if key not in credited or key not in uncredited or key not in view:
                continue
            ports, flat_slack, credit = credited[key]
            flat_ports, reference, _ = uncredited[key]
            view_ports, view_slack, _ = view[key]
            difference = view_slack - reference if view_slack is not None and reference is not None else None
            print("%-6s %-10s %-5s %s %7s %s %s %8s" % (corner, group, check, figure(flat_slack),
                  "%.1f" % credit if credit is not None else "", figure(reference), figure(view_slack),
                  "%+.1f" % difference if difference is not None else ""))
            if group in LISTED:
                continue
            compared += 1
            problem = None
            if ports != view_ports:
                problem = "%d ports in the layout, %d in the view" % (ports, view_ports)
            elif difference is None:
                problem = "no timed path in the %s" % ("view" if view_slack is None else "layout")
            elif view_slack < 0 or difference > arguments.optimism or difference < -arguments.spread:
                problem = "view %.1f, flat %.1f without credit" % (view_slack, reference)
            if problem:
                mismatches += 1
                failures.append("%s %s %s: %s" % (corner, group, check, problem))

# Pins of the abstract against the layout
def pin_lines(path):
    if not os.path.exists(path):
        failures.append("%s: missing" % os.path.basename(path))
        return set()
    return set(line.strip() for line in open(path) if line.strip())


layout_pins = pin_lines(arguments.layout_pins)
view_pins = pin_lines(arguments.view_pins)
differing = sorted(layout_pins ^ view_pins)
if not layout_pins:
    failures.append("no pin in %s" % arguments.layout_pins)
elif differing:
    names = sorted(set(line.split()[0] for line in differing))
    failures.append("pins: %d of the abstract differ from the layout (%s)" % (len(names), ", ".join(names[:5])))
else:
    print("pins: %d signal pins agree with the layout" % len(layout_pins))

# A flat log is read twice, so its faults can be found twice
failures = list(dict.fromkeys(failures))
for failure in failures:
    print("mismatch " + failure)
print("comparison: %d port groups compared, %d mismatches, %d failures" % (compared, mismatches, len(failures)))
if failures:
    subjects = []
    for failure in failures:
        subject = failure.split(":")[0]
        if subject not in subjects:
            subjects.append(subject)
    print("failed on: " + ", ".join(subjects))
sys.exit(1 if failures else 0)
