#!/usr/bin/env python3
"""Hold the routed database's own reports to zero misses, unless signoff/pending lists them."""

import os
import sys

# figure, report, key in signoff/pending
RULES = [
    ("setup_violators", "9_eco_timing.txt", "flow-setup"),
    ("hold_violators", "9_eco_timing.txt", "flow-hold"),
    ("global_overflow", "route.txt", "flow-overflow"),
    ("router_violations", "route.txt", "flow-router-drc"),
    ("hidden_contact_conflicts", "route.txt", "flow-contacts"),
    ("hidden_contact_conflicts", "eco.txt", "flow-contacts"),
    ("antenna_violations", "8_final_checks.txt", "flow-antenna"),
    ("unrouted_nets", "8_final_checks.txt", "flow-unrouted"),
    ("slew_misses", "eco.txt", "flow-slew"),
    ("capacitance_misses", "eco.txt", "flow-capacitance"),
]


# a report with before and after columns gives the figure after the ECO round in its last one
def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 2:
                figures[fields[0]] = fields[-1]
    return figures


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and ":" not in words[0]:
                    keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: flow_check.py REPORTS_DIR PENDING")
    reports, pending = sys.argv[1], pending_keys(sys.argv[2])
    failures = 0
    for figure, report, key in RULES:
        path = os.path.join(reports, report)
        if not os.path.exists(path):
            print(f"FAIL {key}: {path} is missing")
            failures += 1
            continue
        value = read_report(path).get(figure)
        if value is None or not value.lstrip("-").isdigit():
            print(f"FAIL {key}: no whole number for {figure} in {path}")
            failures += 1
        elif int(value) == 0:
            print(f"PASS {key}: {figure} {value}")
        elif key in pending:
            print(f"OPEN {key}: {figure} {value} (listed in signoff/pending)")
        else:
            print(f"FAIL {key}: {figure} {value}")
            failures += 1
    print(f"flow check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
