#!/usr/bin/env python3
"""Timing-check violations of the at-speed netlist run, allowed only at the first flop after a crossing."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_checks.py VIOLATIONS CROSSINGS LOG")
    report, crossings, log = (Path(arg) for arg in sys.argv[1:])
    for path in (report, crossings, log):
        if not path.is_file():
            print(f"timing checks: FAIL, {path} is missing")
            sys.exit(1)

    # violations before the start come from the unknown state at power-up
    start = re.search(r"^timing checks from ([0-9.]+) ns$", log.read_text(), re.M)
    if not start:
        print(f"timing checks: FAIL, {log} gives no start time")
        sys.exit(1)
    start_ps = float(start.group(1)) * 1000.0

    # In capture the two fast domains pulse at times that only their port clocks set, so the
    # first flop after a crossing between them may see its data change at its clock edge.
    crossing = set(crossings.read_text().split())
    if not crossing:
        print(f"timing checks: FAIL, {crossings} lists no flop")
        sys.exit(1)

    # the controllers' scan_en synchronizers sample an asynchronous input by design
    allowed = re.compile(r"u_occ_\w+\.u_scan_en_sync\.sync_meta\$\w+")
    counted = passed = 0
    failures = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            print(f"timing checks: FAIL, unparsed line {line!r}")
            sys.exit(1)
        time_ps, instance, check = float(fields[0]), fields[1], fields[2]
        if time_ps < start_ps:
            continue
        counted += 1
        name = instance.split(".", 2)[2] if instance.count(".") >= 2 else instance
        if name in crossing or allowed.fullmatch(name):
            passed += 1
        else:
            failures.append(f"{time_ps / 1000.0:.3f} ns {check} at {name}")

    for failure in failures[:20]:
        print(f"timing checks: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"timing checks: {verdict}, {counted} violations after {start_ps / 1000.0:.1f} ns, "
          f"{passed} at crossings, {len(failures)} elsewhere")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
