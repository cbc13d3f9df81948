#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py
# Routed layout reports held to slack and router limits
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

FIGURES = {
    "wns_ps": "setup",
    "hold_wns_ps": "hold",
    "router_violations": "router",
}


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(wns_ps|hold_wns_ps|router_violations)\s+(\S+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = 0
    for path in args.reports:
        figures = read_report(path)
        for name in FIGURES:
            if name not in figures:
                print(f"FAIL {path}: no {name} line")
                failures += 1
                continue
            value = figures[name]
            bad = value > 0 if name == "router_violations" else value < 0
            key = f"layout_{FIGURES[name]}_{args.level}"
            if not bad:
                print(f"PASS {path}: {name} {value:g}")
            elif key in pending:
                print(f"OPEN {path}: {name} {value:g}, listed as {key}")
            else:
                print(f"FAIL {path}: {name} {value:g}")
                failures += 1

    print(f"LAYOUT {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
