#!/usr/bin/env python3
"""Find what a functional change adds to a synthesized netlist, as an edit list for the layout.

Both netlists come from the same synthesis of the old and the new RTL. Every register input, clock
gate input and output port is an end point, and its cone is the logic back to registers, ports and
tie cells. An end point whose cone differs in structure, or that is new, is changed; its cone is
written out as new cells, and its leaves as pins of registers that the layout already holds. The
edit list is Tcl that the ECO stage sources.
"""

import argparse
import fnmatch
import hashlib
import os
import re
import sys

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENT + r")?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "CON", "DOUT0", "DOUT1"}
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_output(cell, pin):
    if cell.startswith("sky130_sram"):
        return pin.startswith("dout")
    return pin in OUTPUT_PINS


def is_state(cell):
    # flops, latches, clock gates and macros end a cone
    return bool(re.search(r"__(s|e|se)?df|__dlx|__dl(cl)?kp|__sdlclkp|__dlrt", cell)) or cell.startswith("sky130_sram")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = text.find(");")
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(text, header + 2):
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    # a macro's bus, most significant bit first
                    bits = [clean(bit) for bit in re.findall(IDENT, net[1:-1])]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
        self.signatures = {}

    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            if top in self.driver:
                name, pin = self.driver[top]
                cell, pins = self.cells[name]
                if is_state(cell):
                    self.signatures[top] = f"reg:{name}:{pin}"
                    stack.pop()
                    continue
                pending = [pins[p] for p in sorted(pins) if not is_output(cell, p) and pins[p] not in self.signatures]
                if pending:
                    stack.extend(pending)
                    continue
                parts = [cell, pin] + [f"{p}={self.signatures[pins[p]]}" for p in sorted(pins) if not is_output(cell, p)]
                self.signatures[top] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            elif self.ports.get(top) == "input":
                self.signatures[top] = f"port:{top}"
            else:
                raise SystemExit(f"eco cones: net {top} has no driver")
            stack.pop()
        return self.signatures[net]

    def end_points(self):
        points = {}
        for name, (cell, pins) in self.cells.items():
            if not is_state(cell):
                continue
            for pin, net in pins.items():
                if not is_output(cell, pin):
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[(port, "")] = port
        return points


def tcl(text):
    # instance names as the layout database holds them, with escaped brackets
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def tcl_port(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", nargs="*", default=[],
                        help="cells whose changed end points are copied; elsewhere a change of structure alone is left as it is")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_points = old.end_points()
    new_points = new.end_points()

    # Synthesis of the new RTL also rebuilds logic that the change does not touch, so outside the
    # scope a cone that differs in structure alone is only counted, and the equivalence check of the
    # final netlist with the new RTL covers it.
    changed = []
    unscoped = 0
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append((key, net, "new"))
        elif new.signature(net) != old.signature(old_points[key]):
            if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.scope):
                changed.append((key, net, "changed"))
            else:
                unscoped += 1
    removed = sorted(key for key in old_points if key not in new_points)
    new_registers = sorted(name for name, (cell, _) in new.cells.items() if is_state(cell) and name not in old.cells)

    # leaf clock gates and the flops behind them
    gated = {}
    for name, (cell, pins) in new.cells.items():
        if "CLK" in pins and pins["CLK"] in new.driver and "GCLK" in new.cells[new.driver[pins["CLK"]][0]][1]:
            gated.setdefault(new.driver[pins["CLK"]][0], []).append(name)
    gated_flops = {flop for flops in gated.values() for flop in flops}
    gates = sorted(name for name, (cell, pins) in new.cells.items() if "GCLK" in pins
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.scope))

    # Cones start at the data and enable pins. A new register's clock and reset join an old
    # register's nets, and a gated flop's clock pin follows its gate.
    roots = []
    for (name, pin), net, kind in changed:
        if pin in {"CLK", "RESET_B", "SET_B", "SCE"} and (name in new_registers or name in gated_flops or name in gates):
            continue
        roots.append(net)

    # the cones of the changed end points, down to registers that the layout holds
    cone = {}
    order = []
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in cone or net not in new.driver:
            continue
        name, pin = new.driver[net]
        cell, pins = new.cells[name]
        if is_state(cell):
            continue
        cone[net] = name
        order.append(name)
        stack.extend(pins[p] for p in pins if not is_output(cell, p))

    cell_names = {}
    for index, name in enumerate(sorted(set(order))):
        cell_names[name] = f"eco13_{index}"
    net_names = {}

    def net_spec(net):
        if net in cone:
            if net not in net_names:
                net_names[net] = f"eco13_net_{len(net_names)}"
            return f"new {net_names[net]}"
        if net in new.driver:
            name, pin = new.driver[net]
            if name in old.cells or name in new_registers:
                return f"pin {tcl(name)} {pin}"
            raise SystemExit(f"eco cones: {net} comes from {name}, which is neither old nor new state")
        if new.ports.get(net) == "input":
            return f"port {tcl_port(net)}"
        raise SystemExit(f"eco cones: no source for {net}")

    # a clock or reset pin of a new register joins the net of an old register's same pin
    # the old register of the longest common name, so that it stands in the same unit
    def shared_spec(name, pin, net):
        best = None
        for other, (cell, pins) in new.cells.items():
            if other != name and other in old.cells and is_state(cell) and pins.get(pin) == net:
                common = len(os.path.commonprefix([name, other]))
                if best is None or (common, other) > best:
                    best = (common, other)
        return f"same {tcl(best[1])} {pin}" if best else net_spec(net)

    lines = ["# generated by flow/eco_cones.py from the old and the new synthesized netlists"]
    lines.append("set eco_cells {")
    for name in sorted(set(order), key=lambda n: cell_names[n]):
        cell, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if is_output(cell, pin):
                # an output that the cones leave unread stays open
                if net in cone:
                    connections.append(f"{{{pin} {net_spec(net)}}}")
            else:
                connections.append(f"{{{pin} {net_spec(net)}}}")
        lines.append(f"    {{{cell_names[name]} {cell} {tcl(name)} {{{' '.join(connections)}}}}}")
    lines.append("}")
    # leaf clock gates of the scope: each with its enable and the flops that it clocks
    lines.append("set eco_gates {")
    for name in gates:
        cell, pins = new.cells[name]
        flops = " ".join(tcl(flop) for flop in sorted(gated.get(name, [])))
        lines.append(f"    {{{tcl(name)} {cell} {{{net_spec(pins['GATE'])}}} {{{flops}}}}}")
    lines.append("}")

    # new registers other than gates, and what remains of the changed end points
    lines.append("set eco_registers {")
    for name in new_registers:
        cell, pins = new.cells[name]
        if "GCLK" in pins:
            continue
        connections = []
        for pin, net in sorted(pins.items()):
            if is_output(cell, pin):
                continue
            if pin in {"CLK", "RESET_B", "SET_B"}:
                connections.append(f"{{{pin} {shared_spec(name, pin, net)}}}")
            else:
                connections.append(f"{{{pin} {net_spec(net)}}}")
        lines.append(f"    {{{tcl(name)} {cell} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_end_points {")
    for (name, pin), net, kind in changed:
        if name in new_registers or name in gates:
            continue
        if pin == "CLK" and name in gated_flops:
            continue
        lines.append(f"    {{{kind} {tcl(name)} {{{pin}}} {{{net_spec(net)}}}}}")
    lines.append("}")
    open(args.edits, "w").write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"end_points_old\t{len(old_points)}\n")
        report.write(f"end_points_new\t{len(new_points)}\n")
        report.write(f"end_points_changed\t{sum(1 for c in changed if c[2] == 'changed')}\n")
        report.write(f"end_points_new_only\t{sum(1 for c in changed if c[2] == 'new')}\n")
        report.write(f"end_points_removed\t{len(removed)}\n")
        report.write(f"end_points_restructured_outside_scope\t{unscoped}\n")
        report.write(f"registers_new\t{len(new_registers)}\n")
        report.write(f"cone_cells\t{len(set(order))}\n")
        for (name, pin), net, kind in changed:
            report.write(f"{kind}\t{name}\t{pin}\n")
        for name, pin in removed:
            report.write(f"removed\t{name}\t{pin}\n")
    print(f"eco cones: {len(changed)} end points changed or new, {len(new_registers)} new registers, "
          f"{len(set(order))} cells in their cones, {len(removed)} end points gone")


if __name__ == "__main__":
    main()
