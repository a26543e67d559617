#!/usr/bin/env python3
"""Scan loads, unload order and the compared flops for the at-speed run on the routed netlist."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"__(s?e?df[a-z]*|dlx[a-z]*|dlr[a-z]*|s?dlclkp)_\d+$|^sky130_sram")
# pins that never carry capture data into a flop
CONTROL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "SCD", "SCE", "RESET_B", "SET_B"}
LEAF_GATE = re.compile(r"__sdlclkp_\d+$")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    print(f"netlist patterns: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = defaultdict(list)
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unparsed chain line: {line!r}")
        chain, position, name, clock = fields
        if position == "-":
            continue
        if position == "out":
            lengths[int(chain)] = int(clock)
            continue
        if int(position) != len(chains[int(chain)]):
            fail(f"chain {chain} position {position} out of order")
        chains[int(chain)].append((name.replace("\\", ""), clock))
    for chain, cells in chains.items():
        if lengths.get(chain) != len(cells):
            fail(f"chain {chain} lists {len(cells)} cells against a length of {lengths.get(chain)}")
    return [chains[c] for c in sorted(chains)]


def read_outputs(liberty_files):
    outputs = defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                outputs[cell]
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output"?', line):
                outputs[cell].add(pin)
    return outputs


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path, outputs):
    text = Path(path).read_text()
    driver = {}
    inputs = {}
    kind = {}
    clock = {}
    for match in re.finditer(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", text, re.M):
        name = f"assign {match.group(1).strip()}"
        driver[match.group(1).strip()] = name
        inputs[name] = [match.group(2).strip()]
        kind[name] = "assign"
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in outputs:
            if CONNECTION.search(body):
                fail(f"no Liberty cell for {master}")
            continue
        kind[name] = master
        pins = []
        for pin, nets in CONNECTION.findall(body):
            for net in split_nets(nets):
                if pin in outputs[master]:
                    driver[net.strip()] = name
                elif pin == "CLK":
                    clock[name] = net.strip()
                elif pin not in CONTROL_PINS:
                    pins.append(net.strip())
        inputs[name] = pins
    return driver, inputs, kind, clock


def source_domains(driver, inputs, kind, domain_of):
    memo = {}

    def domains_of_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            cell = driver.get(current)
            if cell is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            if cell in domain_of:
                memo[current] = frozenset([domain_of[cell]])
                stack.pop()
                continue
            if SEQUENTIAL.search(kind[cell]):
                label = "sram" if kind[cell].startswith("sky130_sram") else "control"
                memo[current] = frozenset([label])
                stack.pop()
                continue
            pending = [net_in for net_in in inputs[cell] if net_in not in memo]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for net_in in inputs[cell]:
                result |= memo[net_in]
            memo[current] = result
            stack.pop()
        return memo[net]

    return domains_of_net


def rtl_path(name):
    return re.sub(r"\$_\w+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = [cell for chain in chains for cell in chain]
    index_of = {name: i for i, (name, _) in enumerate(flops)}
    domain_of = {name: clock for name, clock in flops}
    longest = max(len(chain) for chain in chains)

    outputs = read_outputs(args.liberty)
    driver, inputs, kind, clock_of = read_netlist(args.netlist, outputs)
    missing = [name for name in index_of if name not in kind]
    if missing:
        fail(f"{len(missing)} chain cells are not in the netlist, first {missing[0]}")

    def cones(label_of):
        domains_of_net = source_domains(driver, inputs, kind, label_of)
        result = {}
        for name, _ in flops:
            cone = frozenset()
            for net in inputs[name]:
                cone |= domains_of_net(net)
            result[name] = cone
        return result

    # The launch pulse gives a value that is not set by the load alone to a fast flop that reads
    # the other fast domain, whose pulses come when the layout's insertion puts them, or a macro,
    # whose contents the shift has changed. The capture pulse passes such a value one flop on,
    # and the register domain captures last, from whatever the fast domains hold.
    fast = {"core_clk", "out_clk"}
    unsettled = {}
    crossings = []
    first = cones(domain_of)
    for name, clock in flops:
        if "sram" in first[name]:
            unsettled[name] = f"{clock} reads a macro"
        elif clock in fast and (first[name] & fast) - {clock}:
            unsettled[name] = f"{clock} reads {'+'.join(sorted((first[name] & fast) - {clock}))}"
            crossings.append(name)
    for domains, step in ((fast, "after the launch"), ({"reg_clk"}, "after the capture")):
        label = {name: "unsettled" if name in unsettled and clock in fast else clock for name, clock in flops}
        later = cones(label)
        for name, clock in flops:
            if clock in domains and name not in unsettled and "unsettled" in later[name]:
                unsettled[name] = f"{clock} reads an unsettled flop {step}"
    compare = [0 if name in unsettled else 1 for name, _ in flops]
    reasons = defaultdict(int)
    for reason in unsettled.values():
        reasons[reason] += 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    generated = "// generated by tests/atspeed/netlist_patterns.py\n"
    (out / "atspeed_chains.vh").write_text(
        generated
        + f"localparam integer CHAINS = {len(chains)};\n"
        + f"localparam integer LONGEST = {longest};\n"
        + f"localparam integer FLOPS = {len(flops)};\n"
        + f"localparam integer PATTERNS = {args.patterns};\n"
    )

    # loads: the bit for each flop, and scan_in for each shift, the first shift at the top
    rng = random.Random(args.seed)
    with open(out / "flop_load.mem", "w") as flop_file, open(out / "scan_load.mem", "w") as scan_file:
        for _ in range(args.patterns):
            bits = [rng.getrandbits(1) for _ in range(len(flops))]
            flop_file.write(f"{int(''.join(str(b) for b in reversed(bits)), 2):0{(len(flops) + 3) // 4}x}\n")
            for shift in range(longest):
                word = 0
                for c, chain in enumerate(chains):
                    position = longest - 1 - shift
                    if position < len(chain):
                        word |= bits[index_of[chain[position][0]]] << c
                scan_file.write(f"{word:06x}\n")

    # unload: the flop seen at each scan output before each shift, or none
    with open(out / "unload.mem", "w") as handle:
        for shift in range(longest):
            for chain in chains:
                position = len(chain) - 1 - shift
                handle.write(f"{index_of[chain[position][0]] if position >= 0 else 0xFFFF:04x}\n")

    (out / "compare.mem").write_text(
        f"{int(''.join(str(b) for b in reversed(compare)), 2):0{(len(flops) + 3) // 4}x}\n"
    )
    with open(out / "flops.txt", "w") as handle:
        for i, (name, clock) in enumerate(flops):
            handle.write(f"{name} {clock} {compare[i]}\n")

    # the first flops after a crossing between the fast domains, whose timing checks may fail in capture
    (out / "crossings.txt").write_text("".join(f"{name}\n" for name in crossings))

    # the RTL reference deposits each load and reads each capture by name
    with open(out / "atspeed_rtl_flops.vh", "w") as handle:
        handle.write(generated)
        handle.write("task automatic deposit_flops(input [FLOPS-1:0] bits);\n")
        for i, (name, _) in enumerate(flops):
            handle.write(f"    dut.{rtl_path(name)} = bits[{i}];\n")
        handle.write("endtask\n\ntask automatic observe_flops(output [FLOPS-1:0] bits);\n")
        for i, (name, _) in enumerate(flops):
            handle.write(f"    bits[{i}] = dut.{rtl_path(name)};\n")
        handle.write("endtask\n")

    # flops behind leaf clock gates, whose capture depends on the write enable at the gate
    leaf_gates = {name for name, master in kind.items() if LEAF_GATE.search(master) and not name.startswith("u_occ_")}
    gated = [i for i, (name, _) in enumerate(flops) if driver.get(clock_of.get(name)) in leaf_gates]
    gated_compared = sum(compare[i] for i in gated)

    print(f"chains {len(chains)}, longest {longest}, flops {len(flops)}, compared {sum(compare)}")
    print(f"leaf gates {len(leaf_gates)}, flops behind them {len(gated)}, compared {gated_compared}")
    if leaf_gates and gated_compared == 0:
        fail("no flop behind a leaf gate is compared")
    for reason, count in sorted(reasons.items()):
        print(f"not compared: {count} {reason}")


if __name__ == "__main__":
    main()
