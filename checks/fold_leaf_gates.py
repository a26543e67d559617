#!/usr/bin/env python3
"""Fold the layout's copies of leaf clock gates back onto the RTL's gates in a flat netlist.

The layout splits each RTL leaf gate (u_gate.u_cell, u_gate_word1.u_cell) into copies named
u_gate_N.u_cell and u_gate..._bN.u_cell. A copy is folded onto the one RTL gate of its instance
whose CLK, GATE and SCE pins reach the same sources as the copy's, through buffers, inverters and
delay cells with the same inversion, whatever the copy is named after. Its flops then move onto
that gate's output net and the copy is left out. A copy that matches no gate of its instance fails,
and so do two gates of one instance with the same sources.
"""

import argparse
import re
import sys

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r")?\s*\)")
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
# an RTL gate's word never reads b<digits>, which marks a copy
RTL_WORD = r"(?:_(?!b\d+(?![A-Za-z0-9]))[A-Za-z][A-Za-z0-9]*)?"
LEAF_NAME = re.compile(r"^\\?(.*)\.(u_gate" + RTL_WORD + r")((?:_\d+)?(?:_b\d+)*)\.u_cell$")
PASSING = re.compile(r"^sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s|clkinv|inv)_\d+$")
INVERTING = re.compile(r"^sky130_fd_sc_hd__(clkinv|inv)_\d+$")
INPUT_PINS = ("CLK", "GATE", "SCE")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "CON"}


def net_name(text):
    return text.strip() if text else None


def parse(text):
    header = text.find(");")
    if header < 0:
        raise SystemExit("fold: no module header")
    instances = []
    for match in INSTANCE.finditer(text, header + 2):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in {"module", "input", "output", "wire", "inout", "assign", "endmodule"}:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances.append({"cell": cell, "name": name, "pins": pins, "span": match.span()})
    return instances


def source(net, drivers, inverted=False, depth=0):
    while net in drivers and depth < 64:
        cell, pins = drivers[net]
        if not PASSING.match(cell) or "A" not in pins:
            break
        inverted ^= bool(INVERTING.match(cell))
        net = pins["A"]
        depth += 1
    if depth >= 64:
        raise SystemExit(f"fold: no source within 64 cells of {net}")
    return net, inverted


def sources(inst, drivers):
    return tuple(source(inst["pins"][pin], drivers) if inst["pins"].get(pin) else None for pin in INPUT_PINS)


def describe(key):
    words = []
    for pin, found in zip(INPUT_PINS, key):
        if found is None:
            words.append(f"{pin} unconnected")
        else:
            words.append(f"{pin} {found[0]}" + (" inverted" if found[1] else ""))
    return ", ".join(words)


def differences(copy, gate, drivers):
    found = []
    for pin in INPUT_PINS:
        if not copy["pins"].get(pin) or not gate["pins"].get(pin):
            found.append(f"{copy['name']}: {pin} unconnected")
            continue
        mine = source(copy["pins"][pin], drivers)
        theirs = source(gate["pins"][pin], drivers)
        if mine != theirs:
            found.append(f"{copy['name']}: {pin} reaches {mine}, its gate's {theirs}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = parse(text)
    if not instances:
        raise SystemExit("fold: no instances read")

    drivers = {}
    for inst in instances:
        for pin, net in inst["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (inst["cell"], inst["pins"])

    gates = {}
    copies = []
    for inst in instances:
        if not GATE_CELL.match(inst["cell"]):
            continue
        match = LEAF_NAME.match(inst["name"])
        if not match:
            continue
        prefix, stem = match.group(1), match.group(1) + "." + match.group(2)
        if match.group(3):
            copies.append((inst, prefix, stem))
        else:
            gates.setdefault(prefix, {})[stem] = inst
    if not gates:
        raise SystemExit("fold: no leaf gate u_gate.u_cell found")
    gate_count = sum(len(group) for group in gates.values())

    failures = []
    keys = {}
    for group in gates.values():
        seen = {}
        for gate in group.values():
            key = sources(gate, drivers)
            keys[id(gate)] = key
            if None in key:
                continue
            if key in seen:
                failures.append(f"{seen[key]['name']} and {gate['name']}: same CLK, GATE and SCE sources")
            else:
                seen[key] = gate

    moves = {}
    for copy, prefix, stem in copies:
        group = gates.get(prefix, {})
        key = sources(copy, drivers)
        matches = [gate for gate in group.values() if None not in key and keys[id(gate)] == key]
        if len(matches) > 1:
            # reported with its gates
            continue
        if matches:
            gate = matches[0]
        elif stem in group and len(group) == 1:
            # a copy of a lone gate is reported pin by pin against it
            gate = group[stem]
            failures.extend(differences(copy, gate, drivers))
        elif group:
            names = ", ".join(sorted(name[len(prefix) + 1:] for name in group))
            failures.append(f"{copy['name']}: {describe(key)} match none of {names}")
            continue
        else:
            failures.append(f"{copy['name']}: no gate {stem}.u_cell")
            continue
        if not copy["pins"].get("GCLK") or not gate["pins"].get("GCLK"):
            failures.append(f"{copy['name']}: GCLK unconnected")
            continue
        moves[copy["pins"]["GCLK"]] = gate["pins"]["GCLK"]

    with open(args.report, "w") as report:
        report.write(f"gates\t{gate_count}\ncopies\t{len(copies)}\nfailures\t{len(failures)}\n")
        for line in failures:
            report.write(f"FAIL\t{line}\n")
    if failures:
        for line in failures[:20]:
            print(f"fold: {line}", file=sys.stderr)
        raise SystemExit(f"fold: {len(failures)} failures among {len(copies)} copies and their gates")

    # copies out, their flops onto the gate's net
    dropped = {id(copy) for copy, _, _ in copies}
    pieces = []
    last = 0
    for inst in instances:
        start, end = inst["span"]
        if id(inst) in dropped:
            pieces.append(text[last:start])
            last = end
            continue
        body = text[start:end]
        for pin, net in inst["pins"].items():
            if net in moves and pin not in OUTPUT_PINS:
                body = re.sub(r"(\." + pin + r"\s*\(\s*)" + re.escape(net) + r"(\s*\))", lambda m: m.group(1) + moves[net] + " " + m.group(2).lstrip(), body)
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"fold: {len(copies)} copies of {gate_count} leaf gates folded")


if __name__ == "__main__":
    main()
