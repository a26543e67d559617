#!/usr/bin/env python3

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL dead-cells: {message}")
    sys.exit(1)


# class and pin directions of every macro, bus bits under the bus name
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        name = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = {"class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    name = pin = None
                elif pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
    if not macros:
        fail(f"no macro in {' '.join(paths)}")
    return macros


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: unparsed text {text[position:position + 40].splitlines()[0]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = next(self.stream, None)
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.assigns = []

    def peek(self):
        return self.ahead[1] if self.ahead else None

    def take(self, expected=None):
        if self.ahead is None:
            raise NetlistError("unexpected end of file")
        kind, value, line = self.ahead
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.ahead = next(self.stream, None)
        return kind, value, line

    def line(self):
        return self.ahead[2] if self.ahead else "end"

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise NetlistError(f"line {line}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # net bits of one expression, most significant first, with None for a constant bit
    def bits(self):
        if self.peek() == "{":
            self.take("{")
            found = self.bits()
            while self.peek() == ",":
                self.take(",")
                found += self.bits()
            self.take("}")
            return found
        if self.ahead is None:
            raise NetlistError("unexpected end of file")
        if self.ahead[0] in ("constant", "number"):
            self.take()
            return [None]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [f"{name}[{bit}]" for bit in span(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in span(*self.vectors[name])]
        return [name]

    def parse(self):
        modules = 0
        while self.ahead is not None:
            word = self.peek()
            if word != "module":
                raise NetlistError(f"line {self.line()}: expected module, found {word!r}")
            modules += 1
            if modules > 1:
                raise NetlistError(f"line {self.line()}: a second module; the check reads a flat netlist")
            self.module()

    def module(self):
        self.take("module")
        self.identifier()
        self.take("(")
        if self.peek() != ")":
            self.identifier()
            while self.peek() == ",":
                self.take(",")
                self.identifier()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in DECLARATIONS:
                self.declaration()
            elif word == "assign":
                self.assign()
            else:
                self.instance()

    def declaration(self):
        _, kind, _ = self.take()
        vector = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if vector:
                self.vectors[name] = vector
            if kind != "wire":
                for bit in ([f"{name}[{bit}]" for bit in span(*vector)] if vector else [name]):
                    self.ports[bit] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self):
        line = self.line()
        self.take("assign")
        target = self.bits()
        self.take("=")
        source = self.bits()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"line {line}: assign of {len(source)} bits to {len(target)}")
        self.assigns.extend(zip(target, source))

    def instance(self):
        line = self.line()
        cell = self.identifier()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if pins:
                self.take(",")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.bits()
            self.take(")")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins, line))


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Standard cells whose outputs drive nothing but antenna diodes.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro abstracts, for classes and pin directions")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    try:
        text = open(args.netlist).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    if not text.strip():
        fail(f"{args.netlist} is empty")
    netlist = Parser(text)
    try:
        netlist.parse()
    except NetlistError as error:
        fail(f"{args.netlist}: {error}")
    if not netlist.instances:
        fail(f"{args.netlist} holds no instance")

    # assigned nets share their loads
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for target, source in netlist.assigns:
        if target is not None and source is not None and root(target) != root(source):
            alias[root(target)] = root(source)

    # loads: the input pins of every instance but the antenna diodes, and the output ports
    ports = {root(bit) for bit, kind in netlist.ports.items() if kind in ("output", "inout")}
    loads = collections.defaultdict(list)
    diodes = collections.Counter()
    driver = {}
    cells = []
    for cell, name, pins, line in netlist.instances:
        macro = macros.get(cell)
        if macro is None:
            fail(f"{args.netlist}: line {line}: cell {cell} of {plain(name)} is in no LEF given")
        antenna = macro["class"] == "CORE ANTENNACELL"
        index = len(cells)
        outputs = []
        inputs = []
        for pin, bits in pins.items():
            direction = macro["pins"].get(pin)
            if direction is None:
                fail(f"{args.netlist}: line {line}: {cell} has no pin {pin}")
            nets = [root(bit) for bit in bits if bit is not None]
            if direction == "output":
                outputs.extend(nets)
            elif antenna:
                diodes.update(nets)
            else:
                inputs.extend(nets)
                for net in nets:
                    loads[net].append(index)
        standard = macro["class"].startswith("CORE") and any(direction == "output" for direction in macro["pins"].values())
        cells.append((cell, name, outputs, inputs, standard))
        if standard:
            for net in outputs:
                driver[net] = index

    # A standard cell is dead when none of its outputs reaches a load. A cell with every output open
    # is a load placed on purpose (the routing stage's antenna repair adds such inverters and buffers),
    # so it is counted apart.
    def unloaded(index, dead):
        outputs = cells[index][2]
        return all(net not in ports and all(load in dead for load in loads[net]) for net in outputs)

    open_cells = [index for index, (_, _, outputs, _, standard) in enumerate(cells) if standard and not outputs]
    direct = {index for index, (_, _, outputs, _, standard) in enumerate(cells) if standard and outputs and unloaded(index, set())}

    # cells whose every load is a dead cell's input join the dead cone
    cone = set(direct)
    pending = list(direct)
    while pending:
        index = pending.pop()
        for net in cells[index][3]:
            source = driver.get(net)
            if source is not None and source not in cone and unloaded(source, cone):
                cone.add(source)
                pending.append(source)

    def kind(index):
        if index not in direct:
            return "fan-in"
        return "diodes" if any(diodes[net] for net in cells[index][2]) else "unloaded"

    kinds = collections.Counter(kind(index) for index in cone)
    by_type = collections.defaultdict(lambda: [0, 0])
    for index in cone:
        by_type[cells[index][0]][0 if index in direct else 1] += 1

    with open(args.report, "w") as report:
        report.write(f"netlist\t{args.netlist}\n")
        report.write(f"instances\t{len(cells)}\n")
        report.write(f"dead\t{len(direct)}\t{kinds['diodes']} drive antenna diodes only, {kinds['unloaded']} drive nets without a load\n")
        report.write(f"dead with fan-in\t{len(cone)}\t{kinds['fan-in']} more cells load only dead cells and diodes\n")
        report.write(f"open outputs\t{len(open_cells)}\tnot counted\n\n")
        report.write("cell\tdead\tfan-in\n")
        for cell, (count, fan_in) in sorted(by_type.items(), key=lambda item: (-sum(item[1]), item[0])):
            report.write(f"{cell}\t{count}\t{fan_in}\n")
        report.write("\ninstance\tcell\tkind\toutput nets\tdiodes\n")
        for index in sorted(cone, key=lambda index: plain(cells[index][1])):
            cell, name, outputs, _, _ = cells[index]
            nets = " ".join(plain(net) for net in outputs)
            report.write(f"{plain(name)}\t{cell}\t{kind(index)}\t{nets}\t{sum(diodes[net] for net in outputs)}\n")

    print(f"dead-cells: {len(direct)} dead cells ({kinds['diodes']} on antenna diodes only, {kinds['unloaded']} on nets "
          f"without a load), {len(cone)} with their fan-in, {len(open_cells)} with open outputs not counted, "
          f"in {args.netlist}")


if __name__ == "__main__":
    main()
