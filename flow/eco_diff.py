#!/usr/bin/env python3
"""Find what a functional change adds to a routed netlist, as an edit list for the layout.

The start is the routed netlist of a layout, the target the synthesized netlist of the changed RTL,
both with the same register names. Every net of both is simulated on the same random register and
port values, so a net of the target whose values a net of the layout already carries is taken from
the layout, and a register input whose values differ is changed. A changed input gets the target's
cone down to nets that the layout carries, and only the cells of that cone are new. Nets that are
nearly constant on the random values are never matched, and the equivalence check of the final
netlist with the RTL proves what the simulation suggests.
"""

import argparse
import fnmatch
import random
import re
import sys

from eco_cones import Netlist, is_output, is_state, tcl, tcl_port

VECTORS = 8192
MASK = (1 << VECTORS) - 1
# register and port values in groups of 1,024 vectors, with ones at these rates, so that rare
# conditions of a few bits are reached too
RATES = [(1, 2), (1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 32), (31, 32)]
GROUP = VECTORS // len(RATES)
SKIPPED_PINS = {"CLK", "SCD", "SCE", "GATE_N", "DIODE"}


def liberty_functions(path):
    """Output functions of every cell, as Python expressions over its input pins."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            text = match.group(1)
            expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"(MASK ^ v['\1'])", text)
            expression = re.sub(r"(?<![\w'])([A-Za-z_]\w*)(?![\w'])", r"v['\1']", expression)
            expression = expression.replace("v['MASK']", "MASK").replace("v['v']", "v").replace("+", "|").replace("*", "&")
            functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def leaf_value(name, rng_seed):
    rng = random.Random(f"{rng_seed}:{name}")
    value = 0
    for index, (ones, total) in enumerate(RATES):
        depth = {2: 1, 4: 2, 8: 3, 32: 5}[total]
        words = [rng.getrandbits(GROUP) for _ in range(depth)]
        bits = words[0]
        for word in words[1:]:
            bits = bits & word if ones == 1 else bits | word
        value |= bits << (index * GROUP)
    return value


class Values:
    """Values of every net of a netlist on the shared random leaves."""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.leaf_cache = {}

    def leaf(self, name):
        if name not in self.leaf_cache:
            self.leaf_cache[name] = leaf_value(name, self.seed)
        return self.leaf_cache[name]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.netlist.driver:
                name, pin = self.netlist.driver[top]
                cell, pins = self.netlist.cells[name]
                if is_state(cell):
                    if pin == "Q_N":
                        self.values[top] = MASK ^ self.leaf(f"reg:{name}:Q")
                    else:
                        self.values[top] = self.leaf(f"reg:{name}:{pin}")
                    stack.pop()
                    continue
                if cell.endswith("__conb_1"):
                    self.values[top] = MASK if pin == "HI" else 0
                    stack.pop()
                    continue
                pending = [pins[p] for p in pins if not is_output(cell, p) and pins[p] not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.functions.get(cell, {}).get(pin)
                if function is None:
                    raise SystemExit(f"eco diff: no function for {cell} pin {pin}")
                inputs = {p: self.values[pins[p]] for p in pins if not is_output(cell, p)}
                self.values[top] = eval(function, {"MASK": MASK, "v": inputs})
            elif self.netlist.ports.get(top) == "input":
                self.values[top] = self.leaf(f"port:{top}")
            else:
                raise SystemExit(f"eco diff: net {top} has no driver")
            stack.pop()
        return self.values[net]


def balanced(value):
    # every group must see both values, so a match cannot rest on a net that the groups hardly move
    for index in range(len(RATES)):
        group = (value >> (index * GROUP)) & ((1 << GROUP) - 1)
        if group == 0 or group == (1 << GROUP) - 1:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed netlist of the start")
    parser.add_argument("target", help="synthesized netlist of the changed RTL")
    parser.add_argument("edits")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco14")
    parser.add_argument("--scope", nargs="*", default=[], help="registers whose inputs may change")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="output ports that the layout rewired")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    layout = Netlist(args.layout)
    target = Netlist(args.target)
    old = Values(layout, functions, args.seed)
    new = Values(target, functions, args.seed)

    # nets of the layout by their values, the clock tree and its gates left out
    def clock_cell(name, cell):
        return "clk" in cell.split("__")[-1] or name.startswith("u_occ") or "_tree_" in name
    carried = {}
    for net, (name, pin) in sorted(layout.driver.items()):
        cell = layout.cells[name][0]
        if clock_cell(name, cell) or cell.startswith("sky130_sram") or pin in {"GCLK", "Q_N"}:
            continue
        value = old.value(net)
        if value in (0, MASK) or (not balanced(value) and not is_state(cell)):
            continue
        carried.setdefault(value, (name, pin))

    # register inputs and output ports of the target against the layout's
    changed = []
    outside = []
    for key, net in sorted(target.end_points().items()):
        name, pin = key
        if pin in SKIPPED_PINS:
            continue
        cell = target.cells[name][0] if pin else None
        gate = pin and "GCLK" in target.cells[name][1]
        if gate and pin != "GATE":
            continue
        if pin:
            if name not in layout.cells:
                continue
            layout_pins = layout.cells[name][1]
            if pin not in layout_pins:
                raise SystemExit(f"eco diff: layout cell {name} has no pin {pin}")
            before = old.value(layout_pins[pin])
        else:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted):
                continue
            if name not in layout.ports:
                raise SystemExit(f"eco diff: layout has no port {name}")
            before = old.value(name)
        if new.value(net) == before:
            continue
        if gate:
            raise SystemExit(f"eco diff: the enable of clock gate {name} changes, which this edit list cannot carry")
        if pin and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.scope):
            outside.append(key)
            continue
        changed.append((key, net))
    if outside:
        for name, pin in outside:
            print(f"eco diff: {name}/{pin} changes outside the scope", file=sys.stderr)
        raise SystemExit(f"eco diff: {len(outside)} register inputs change outside the scope")

    new_registers = sorted(name for name, (cell, _) in target.cells.items() if is_state(cell) and name not in layout.cells)
    removed_registers = sorted(name for name, (cell, pins) in layout.cells.items()
                               if is_state(cell) and "GCLK" not in pins and name not in target.cells
                               and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.scope))
    if any("GCLK" in target.cells[name][1] for name in new_registers):
        raise SystemExit("eco diff: the change adds clock gates")

    # cones: each net of the target is taken from the layout where it carries the same values,
    # and is otherwise built from the target's cell, down to registers and ports
    cone = {}
    order = []
    sources = {}

    def source_of(net):
        if net in sources:
            return sources[net]
        if net in target.driver:
            name, pin = target.driver[net]
            cell = target.cells[name][0]
            if is_state(cell):
                if name in layout.cells:
                    if pin not in layout.cells[name][1]:
                        raise SystemExit(f"eco diff: layout register {name} has no pin {pin}")
                    sources[net] = ("pin", name, pin)
                else:
                    sources[net] = ("pin", name, pin)
                return sources[net]
            value = new.value(net)
            if value in carried and not cell.endswith("__conb_1"):
                sources[net] = ("pin",) + carried[value]
                return sources[net]
            return None
        if target.ports.get(net) == "input":
            sources[net] = ("port", net)
            return sources[net]
        raise SystemExit(f"eco diff: no source for {net}")

    roots = [net for (name, pin), net in changed]
    for name in new_registers:
        cell, pins = target.cells[name]
        for pin, net in pins.items():
            if not is_output(cell, pin) and pin not in {"CLK", "RESET_B", "SET_B"}:
                roots.append(net)
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in cone or source_of(net) is not None:
            continue
        name, pin = target.driver[net]
        cell, pins = target.cells[name]
        cone[net] = name
        order.append(name)
        stack.extend(pins[p] for p in pins if not is_output(cell, p))

    cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(sorted(set(order)))}
    net_names = {}

    def net_spec(net):
        if net in cone:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"new {net_names[net]}"
        source = source_of(net)
        if source[0] == "port":
            return f"port {tcl_port(source[1])}"
        return f"pin {tcl(source[1])} {source[2]}"

    # a clock or reset pin of a new register joins the layout net of the same pin of the register
    # of the longest common name that shares it in the target
    def shared_spec(name, pin, net):
        best = None
        for other, (cell, pins) in target.cells.items():
            if other != name and other in layout.cells and is_state(cell) and pins.get(pin) == net:
                common = len(__import__("os").path.commonprefix([name, other]))
                if best is None or (common, other) > best:
                    best = (common, other)
        return f"same {tcl(best[1])} {pin}" if best else net_spec(net)

    lines = ["# generated by flow/eco_diff.py from the routed netlist of the start and the synthesized netlist of the change"]
    lines.append("set eco_cells {")
    for name in sorted(set(order), key=lambda n: int(cell_names[n].rsplit("_", 1)[1])):
        cell, pins = target.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if is_output(cell, pin):
                if net in cone:
                    connections.append(f"{{{pin} {net_spec(net)}}}")
            else:
                connections.append(f"{{{pin} {net_spec(net)}}}")
        lines.append(f"    {{{cell_names[name]} {cell} {tcl(name)} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_gates {}")
    lines.append("set eco_registers {")
    for name in new_registers:
        cell, pins = target.cells[name]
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
    for (name, pin), net in changed:
        if pin:
            lines.append(f"    {{changed {tcl(name)} {{{pin}}} {{{net_spec(net)}}}}}")
        else:
            lines.append(f"    {{changed {tcl_port(name)} {{}} {{{net_spec(net)}}}}}")
    lines.append("}")
    lines.append("set eco_removed_registers {")
    for name in removed_registers:
        lines.append(f"    {tcl(name)}")
    lines.append("}")
    open(args.edits, "w").write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"vectors\t{VECTORS}\n")
        report.write(f"layout_nets_carried\t{len(carried)}\n")
        report.write(f"end_points_changed\t{len(changed)}\n")
        report.write(f"registers_new\t{len(new_registers)}\n")
        report.write(f"registers_removed\t{len(removed_registers)}\n")
        report.write(f"cone_cells\t{len(set(order))}\n")
        report.write(f"nets_taken_from_layout\t{sum(1 for s in sources.values() if s[0] == 'pin')}\n")
        for (name, pin), net in changed:
            report.write(f"changed\t{name}\t{pin}\n")
        for name in new_registers:
            report.write(f"new\t{name}\n")
        for name in removed_registers:
            report.write(f"removed\t{name}\n")
    print(f"eco diff: {len(changed)} register inputs changed, {len(new_registers)} new and {len(removed_registers)} "
          f"removed registers, {len(set(order))} cells in their cones")


if __name__ == "__main__":
    main()
