#!/usr/bin/env python3
"""Idle standard-cell power against sustained load, from two sign-off power runs."""

import json
import sys

LIMIT = 0.15


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    needed = ("power_mw", "macro_power_mw")
    missing = [name for name in needed if name not in figures]
    if missing:
        raise SystemExit(f"FAIL {path}: no figure {', '.join(missing)}")
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0), figures


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: idle_power.py LOAD_REPORT IDLE_REPORT")
    load, load_figures = cell_power(sys.argv[1])
    idle, idle_figures = cell_power(sys.argv[2])
    if load <= 0.0:
        raise SystemExit(f"FAIL load power is {load:.3f} mW, which is no load")
    ratio = idle / load
    print(f"load: {load:.3f} mW of cells over {load_figures.get('workload_ns', 0.0):.0f} ns")
    print(f"idle: {idle:.3f} mW of cells over {idle_figures.get('workload_ns', 0.0):.0f} ns")
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict} idle power is {100 * ratio:.1f}% of load, limit {100 * LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
