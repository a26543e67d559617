#!/usr/bin/env python3

import argparse
import json
import re
import sys

LIMIT = 0.15
# the layout's own analysis extracts and annotates apart from sign-off, so its cell power may differ a little
AGREEMENT = 0.05
WINDOWS = ("load", "idle")
ABOVE = {
    "above_trunk": "Port trunks (core_clk, out_clk, reg_clk, scan_clk)",
    "above_mux_gate": "Clock muxes and branch gates",
    "above_mux_to_gate": "Buffers from the muxes to the gates",
}
BELOW = {
    "below_core_lane0": "core_clk, lane 0",
    "below_core_lane1": "core_clk, lane 1",
    "below_core_lane2": "core_clk, lane 2",
    "below_core_lane3": "core_clk, lane 3",
    "below_core_est": "core_clk, estimator",
    "below_core_rot": "core_clk, rotators and FIFO write sides",
    "below_core_free": "core_clk, always-enabled branch",
    "below_out_data": "out_clk, FIFO read sides and packer",
    "below_out_free": "out_clk, always-enabled branch",
}
UNGATED = {"reg_tree": "reg_clk below its mux (no branch gate)"}
CONTROL = {"controller": "Clock controller logic, synchronizers and enable flops (no tree)"}
FREE = {"below_core_free", "below_out_free"}
# the bench's clock periods; a live clock toggles twice a period
PERIODS_NS = {"core_clk": 9.091, "out_clk": 10.0, "reg_clk": 40.0}
VALIDS = [f"smp{lane}_valid" for lane in range(4)]
PORT_LABELS = {port: f"Port {port}" for port in list(PERIODS_NS) + ["scan_clk"] + VALIDS}


class Failures:
    def __init__(self):
        self.lines = []

    def check(self, ok, text):
        if not ok:
            self.lines.append(f"FAIL {text}")
        return ok


def read_windows(path, failures):
    figures = {}
    verdicts = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.check(False, f"workload: {path} cannot be read ({error})")
        return {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                failures.check(False, f"workload: unparsed line in {path}: {line.strip()}")
        if line.startswith("BENCH "):
            verdicts.append(line.strip())
    failures.check(verdicts == ["BENCH PASS"], f"workload: the run in {path} did not pass ({'; '.join(verdicts) or 'no verdict'})")
    windows = {}
    for window in WINDOWS:
        start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
        if not failures.check(start is not None and end is not None, f"workload: no FIGURE {window}_start_ns and {window}_end_ns in {path}"):
            continue
        if failures.check(end > start, f"workload: the {window} window {start} to {end} ns is empty"):
            windows[window] = (start, end)
    return windows


def read_signoff(path, window, span, failures):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.check(False, f"{window}: {path} cannot be read ({error})")
        return None
    check = report.get("checks", {}).get("power", {})
    failures.check(check.get("status") == "pass", f"{window}: the power check in {path} is {check.get('status', 'missing')}")
    figures = report.get("figures", {})
    needed = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "workload_ns")
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if not failures.check(not missing, f"{window}: no figure {', '.join(missing)} in {path}"):
        return None
    failures.check(figures["workload_ns"] > 0.0, f"{window}: the sign-off window in {path} is empty")
    if span is not None:
        length = span[1] - span[0]
        failures.check(abs(figures["workload_ns"] - length) <= 1.0,
                       f"{window}: the sign-off window is {figures['workload_ns']:.1f} ns, the workload's {length:.1f} ns")
    setting = None
    for item in check.get("items", []):
        found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            setting = found.groups()
    failures.check(setting is not None, f"{window}: no run, mode and corner in the power check of {path}")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return {"figures": figures, "cells": cells, "setting": setting, "inputs": report.get("inputs", {})}


def read_clocks(path, failures):
    rows = {}
    header = {}
    activity = {}
    toggles = {}
    unknown = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.check(False, f"clocks: {path} cannot be read ({error})")
        return header, rows, activity, toggles, unknown
    for line in lines:
        fields = line.split("\t")
        if len(fields) == 2:
            header[fields[0]] = fields[1]
        elif len(fields) == 5 and fields[0] == "activity" and fields[1] in WINDOWS:
            try:
                activity[fields[1]] = (int(fields[2]), int(fields[3]), float(fields[4]))
            except ValueError:
                failures.check(False, f"clocks: unparsed line in {path}: {line}")
        elif len(fields) == 3 and fields[0] == "unknown" and fields[1] in WINDOWS:
            try:
                unknown[fields[1]] = float(fields[2])
            except ValueError:
                failures.check(False, f"clocks: unparsed line in {path}: {line}")
        elif len(fields) == 5 and fields[0] == "toggles" and fields[1] in WINDOWS:
            try:
                toggles[(fields[1], fields[2])] = (int(fields[3]), float(fields[4]))
            except ValueError:
                failures.check(False, f"clocks: no activity of {fields[2]} in the {fields[1]} window in {path}")
        elif len(fields) == 7 and fields[0] in WINDOWS:
            window, group, count, *powers = fields
            try:
                rows[(window, group)] = (count, [float(value) for value in powers])
            except ValueError:
                failures.check(False, f"clocks: unparsed line in {path}: {line}")
        elif len(fields) != 7 or fields[0] != "window":
            failures.check(False, f"clocks: unparsed line in {path}: {line}")
    for window in WINDOWS:
        failures.check(window in activity, f"clocks: no activity line for the {window} window in {path}")
        for group in list(ABOVE) + list(BELOW) + list(UNGATED) + list(CONTROL) + ["balance", "cells", "macros", "design_clock"]:
            failures.check((window, group) in rows, f"clocks: no {group} row for the {window} window in {path}")
        for group in list(ABOVE) + list(BELOW) + list(UNGATED) + list(CONTROL):
            if (window, group) in rows:
                count = rows[(window, group)][0]
                # a mux may drive its gates straight, as the hand-built core_clk tree does, so only that group may be empty
                least = 0 if group == "above_mux_to_gate" else 1
                failures.check(count.isdigit() and int(count) >= least, f"clocks: the group {group} has no instances in {path}")
        for name in list(PERIODS_NS) + VALIDS + list(BELOW):
            failures.check((window, name) in toggles, f"clocks: no toggle count of {name} for the {window} window in {path}")
        failures.check(window in unknown, f"clocks: no unknown share for the {window} window in {path}")
    for key in ("database", "corner", "parasitics"):
        failures.check(key in header, f"clocks: no {key} line in {path}")
    return header, rows, activity, toggles, unknown


def check_clocks(toggles, windows, failures):
    for window, (start, end) in windows.items():
        for port, period in PERIODS_NS.items():
            if (window, port) not in toggles:
                continue
            expected = 2.0 * (end - start) / period
            count = toggles[(window, port)][0]
            failures.check(abs(count - expected) <= 0.01 * expected + 2,
                           f"clocks: {port} toggles {count} times in the {window} window, {expected:.0f} expected of a live clock")
        for port in VALIDS:
            if (window, port) not in toggles:
                continue
            high = toggles[(window, port)][1]
            if window == "idle":
                failures.check(high == 0.0, f"inputs: {port} is high for {high:.1f} ns in the idle window, which has no chirps")
            else:
                failures.check(high > 0.0, f"inputs: {port} is never high in the {window} window")
        for branch in BELOW:
            if (window, branch) not in toggles:
                continue
            count = toggles[(window, branch)][0]
            if window == "idle" and branch not in FREE:
                failures.check(count == 0, f"clocks: the {BELOW[branch]} gate is open in the idle window ({count} toggles)")
            else:
                failures.check(count > 0, f"clocks: the {BELOW[branch]} gate never opens in the {window} window")


def total(rows, window, groups):
    return sum(rows[(window, group)][1][3] for group in groups if (window, group) in rows)


def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="log of the workload run on the routed netlist")
    parser.add_argument("--load", required=True, help="report.json of the sign-off power run over the load window")
    parser.add_argument("--idle", required=True, help="report.json of the sign-off power run over the idle window")
    parser.add_argument("--clocks", required=True, help="clock tree power of both windows")
    parser.add_argument("--command", default="signoff run signoff/pnc.toml --only power", help="the sign-off runs' command")
    parser.add_argument("--run", default="unnamed", help="the layout, by its name in the run table or as 'of commit HASH'")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    failures = Failures()
    windows = read_windows(options.workload, failures)
    signoff = {
        window: read_signoff(getattr(options, window), window, windows.get(window), failures) for window in WINDOWS
    }
    header, rows, activity, toggles, unknown = read_clocks(options.clocks, failures)
    check_clocks(toggles, windows, failures)

    ratio = None
    if signoff["load"] and signoff["idle"]:
        load, idle = signoff["load"]["cells"], signoff["idle"]["cells"]
        if failures.check(load > 0.0, f"load: cell power is {load:.3f} mW, which is no load"):
            ratio = idle / load
            failures.check(ratio <= LIMIT, f"ratio: idle cell power is {100 * ratio:.1f}% of load, limit {100 * LIMIT:.0f}%")
        corners = {signoff[window]["setting"][2] for window in WINDOWS if signoff[window]["setting"]}
        failures.check(corners == {header.get("corner")},
                       f"runs: the clock tree analysis is at {header.get('corner', 'no corner')}, sign-off at {', '.join(sorted(corners)) or 'no corner'}")
        settings = {signoff[window]["setting"] for window in WINDOWS}
        failures.check(len(settings) == 1, f"runs: the two power runs differ in run, mode or corner: {sorted(map(str, settings))}")
        layouts = [{path: digest for path, digest in signoff[window]["inputs"].items() if path.endswith(".def")} for window in WINDOWS]
        failures.check(layouts[0] and layouts[0] == layouts[1], "runs: the two power runs did not read the same layout")

    agreement = {}
    for window in WINDOWS:
        if signoff[window] and (window, "cells") in rows:
            own = rows[(window, "cells")][1][3]
            reference = signoff[window]["cells"]
            difference = own - reference
            agreement[window] = (own, reference, difference)
            failures.check(reference > 0.0 and abs(difference) <= AGREEMENT * reference,
                           f"agreement: own cell power {own:.2f} mW against the sign-off's {reference:.2f} mW in the {window} window, "
                           f"more than {100 * AGREEMENT:.0f}% apart")
        if window in activity and window in windows:
            annotated, nets, length = activity[window]
            span = windows[window][1] - windows[window][0]
            failures.check(nets > 0 and annotated >= 0.95 * nets,
                           f"activity: {annotated} of {nets} nets annotated in the {window} window, at least 95% needed")
            failures.check(abs(length - span) <= 1.0, f"activity: the {window} activity covers {length:.1f} ns, the window {span:.1f} ns")

    lines = ["Idle power", "==========", ""]
    if signoff["load"] and signoff["idle"] and windows.keys() == set(WINDOWS):
        run, mode, corner = signoff["load"]["setting"] or ("?", "?", "?")
        layout = ", ".join(f"``{path}`` (sha256 {digest[:12]})" for path, digest in sorted(signoff["load"]["inputs"].items())
                           if path.endswith(".def")) or "unknown"
        lines += [
            f"The figures are those of the layout {options.run}, read from {layout}. Power is taken at the "
            f"{corner} corner in mode {mode}, with parasitics extracted from the routed wires, on the activity of "
            f"the bench run {run} simulated on the routed netlist without cell delays. The workload plays 16 "
            "back-to-back chirps on all four lanes with tready high and then keeps every clock running for 20 us "
            "without chirps. The load window runs from the first sample to the last beat, and the idle window "
            "covers those 20 us, as the run prints them. Each window is one run of "
            f"``{options.command}`` with ``power_from`` and ``power_to`` set to the window's names.",
            "",
        ]
        lines += table(["Window", "From (ns)", "To (ns)", "Length (ns)", "Time unknown (%)"],
                       [[window, f"{windows[window][0]:.1f}", f"{windows[window][1]:.1f}",
                         f"{windows[window][1] - windows[window][0]:.1f}",
                         f"{100 * unknown[window]:.1f}" if window in unknown else "-"] for window in WINDOWS])
        lines += [
            "The last column is the mean share of the window in which a net of the own simulation is unknown, "
            "which counts as no toggle. It comes from SRAM read data, which the macro model leaves unknown "
            "between reads, and in the load window also from data registers without reset until the first chirp "
            "reaches them.",
            "",
        ]
        lines += [
            "Only standard cells are counted: the sign-off figure ``power_mw`` less ``macro_power_mw`` (the 14 SRAM "
            "macros, Liberty power and the stated 5 mW each) and ``pad_power_mw``. Clock tree and register power "
            "stay in.",
            "",
        ]
        body = []
        for window in WINDOWS:
            figures = signoff[window]["figures"]
            body.append([window, f"{figures['power_mw']:.2f}", f"{figures['macro_power_mw']:.2f}",
                         f"{figures['pad_power_mw']:.2f}", f"{signoff[window]['cells']:.2f}"])
        lines += table(["Window", "Total (mW)", "Macros (mW)", "Pads (mW)", "Cells (mW)"], body)
        if ratio is not None:
            lines += [f"Idle cell power is {100 * ratio:.1f}% of load, against the limit of {100 * LIMIT:.0f}%.", ""]

    if rows:
        lines += [
            "Clock trees",
            "-----------",
            "",
            f"The clock trees are split by the layout's own power analysis (``checks/clock_power.tcl``) on "
            f"``{header.get('database', '?')}`` at {header.get('corner', '?')}, {header.get('parasitics', '?')}, with "
            "the activity of the same windows from the simulator's SAIF of the workload run, set on every pin of "
            "each net. Above the branch gates are the buffers from the clock ports to the controllers, the "
            "clock muxes with the gates themselves, and the buffers between each mux and its gates. Below a gate "
            "are the buffers, inverters and leaf clock gates that it drives, down to the register and macro clock pins. A group's "
            "power is that of its own cells, with the switching power of the nets that they drive (wires and "
            "clock pins). The internal clock power of the registers stays with the registers and is not "
            "counted in any group, and neither are the controllers' own flops and logic, which the table gives "
            "apart.",
            "",
        ]
        body = []
        for names, title in ((ABOVE, "Above the branch gates"), (BELOW, "Below the branch gates"), (UNGATED, None), (CONTROL, None)):
            for group, label in names.items():
                if all((window, group) in rows for window in WINDOWS):
                    body.append([label, rows[("load", group)][0]]
                                + [f"{rows[(window, group)][1][3]:.3f}" for window in WINDOWS])
            if title:
                body.append([f"**{title}**", str(sum(int(rows[("load", group)][0]) for group in names if ("load", group) in rows))]
                            + [f"**{total(rows, window, names):.3f}**" for window in WINDOWS])
            if names is BELOW and all((window, "balance") in rows for window in WINDOWS):
                body.append(["Of these, delay cells of the tap balance", rows[("load", "balance")][0]]
                            + [f"{rows[(window, 'balance')][1][3]:.3f}" for window in WINDOWS])
        body.append(["All clock cells as the timer groups them", "-"]
                    + [f"{rows[(window, 'design_clock')][1][3]:.3f}" if (window, "design_clock") in rows else "-" for window in WINDOWS])
        lines += table(["Group", "Instances", "Load (mW)", "Idle (mW)"], body)
        lines += [
            "The clock ports, the sample valid inputs and the gated clock of each branch toggle as follows. "
            "In the idle window every functional clock must run at its period, no valid input may be high, "
            "and every branch gate except the always-enabled ones must stay closed.",
            "",
        ]
        lines += table(["Net", "Load (toggles)", "Load (ns high)", "Idle (toggles)", "Idle (ns high)"],
                       [[PORT_LABELS.get(name, BELOW.get(name, name))]
                        + [value for window in WINDOWS
                           for value in ((f"{toggles[(window, name)][0]}", f"{toggles[(window, name)][1]:.1f}")
                                         if (window, name) in toggles else ("-", "-"))]
                        for name in list(PERIODS_NS) + ["scan_clk"] + VALIDS + list(BELOW)])

    if agreement:
        lines += [
            "The own analysis against the sign-off figure, cells only:",
            "",
        ]
        lines += table(["Window", "Own (mW)", "Sign-off (mW)", "Difference (mW)", "Difference (%)"],
                       [[window, f"{own:.2f}", f"{reference:.2f}", f"{difference:+.2f}",
                         f"{100 * difference / reference:+.1f}" if reference else "-"]
                        for window, (own, reference, difference) in agreement.items()])
        lines += [f"They must agree within {100 * AGREEMENT:.0f}%.", ""]

    verdict = "PASS" if not failures.lines else "FAIL"
    lines += ["Result", "------", ""]
    lines += [f"{verdict}: idle cell power {100 * ratio:.1f}% of load, limit {100 * LIMIT:.0f}%." if ratio is not None
              else f"{verdict}: no ratio."]
    lines += [""] + [f"* {line}" for line in failures.lines]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")

    for line in failures.lines:
        print(line)
    if ratio is not None:
        print(f"load: {signoff['load']['cells']:.3f} mW of cells, idle: {signoff['idle']['cells']:.3f} mW")
        print(f"idle power is {100 * ratio:.1f}% of load, limit {100 * LIMIT:.0f}%")
    for window, (own, reference, difference) in agreement.items():
        print(f"{window}: own analysis {own:.3f} mW of cells, sign-off {reference:.3f} mW, {difference:+.3f} mW")
    print(f"{verdict} idle power, report in {options.output}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
