#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import defaultdict

VOLTAGE = 1.8
PERIODS_NS = {"core": 9.091, "out": 10.0, "reg": 40.0}
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_2"
GATE_FLOPS = 24
LANES = range(4)


def duty(nets, window, name):
    key = f"pnc_tb.dut.{name}"
    if key not in nets:
        raise KeyError(f"activity: no net {name}")
    return nets[key][1] / window


# Each group names its flops by a pattern whose first field is the lane (or empty), a key that
# splits the flops into the words that one enable writes, and the duty of one word's enable.
# Where the enable is not a net of its own, it is built from the nets named in the note.
def groups(nets, window):
    def d(name):
        return duty(nets, window, name)

    return [
        ("extractor estimate bank words", r"^u_extractor(\d)\.u_bank\[(\d+)\]", "core",
         lambda lane, word: d(f"u_extractor{lane}.unwrap_live") / 128,
         "unwrap_live / 128 (one word a write, every word written equally)"),
        ("extractor FIR delay line taps", r"^u_extractor(\d)\.line_([iq])\[(\d+)\]", "core",
         lambda lane, word: d(f"u_extractor{lane}.line_move[{word[1]}]"),
         "line_move[n] of the tap"),
        ("extractor detrend sums", r"^u_extractor(\d)\.(s[12]_bank\[\d\])", "core",
         lambda lane, word: d(f"u_extractor{lane}.unwrap_live") / 2,
         "unwrap_live / 2 (one bank a chirp, banks alternate)"),
        ("extractor unwrap register", r"^u_extractor(\d)\.(last_u)", "core",
         lambda lane, word: d(f"u_extractor{lane}.unwrap_load"),
         "unwrap_load"),
        ("output FIFO entries", r"^u_out_fifo(\d)\.entry\[(\d)\]", "core",
         lambda lane, word: d(f"u_out_fifo{lane}.wr_accept") / 8,
         "wr_accept / 8 (entries written in turn)"),
        ("estimator estimate capture", r"^()u_estimator\.(u_bank)", "core",
         lambda lane, word: d("u_estimator.est_busy") / 4,
         "est_busy / 4 (phase 3 of every four ticks while busy)"),
        ("estimator rings and delay lines", r"^()u_estimator\.(acc_ring|step_ring|private_line|residual_delay)", "core",
         lambda lane, word: d("u_estimator.est_busy"),
         "est_busy (no finer enable in the RTL)"),
        ("ring write and read registers", r"^u_ring(\d)\.(wr_data|wr_addr\d|rd_data)", "core",
         lambda lane, word: d({"wr_data": f"u_ring{lane}.ring_wr_en", "rd_data": f"u_ring{lane}.rd_valid2"}.get(
             word[1], f"u_ring{lane}.wr_hit[{word[1][-1:]}]")),
         "ring_wr_en, wr_hit[k], rd_valid2"),
        ("angle store read captures", r"^()u_angle_store\.(as_rd_data[01])", "core",
         lambda lane, word: d("u_angle_store.as_rd_en"),
         "as_rd_en, one cycle earlier (the captures have no enable)"),
        ("rotator output words", r"^u_rotator(\d)\.wr_data\[(\d+)\]", "core",
         lambda lane, word: d(f"u_rotator{lane}.pack_en") / 4,
         "pack_en / 4 (one 32-bit slot a write, pack_close never high)"),
        ("rotator pipelines", r"^u_rotator(\d)\.(ic_|is_|qc_|qs_|sum_|u_sincos)", "core",
         lambda lane, word: d(f"u_rotator{lane}.step"),
         "step (the stages have no enable)"),
        ("packer upper hold", r"^()u_packer\.(upper_hold)", "out",
         lambda lane, word: d("u_packer.hold_load"),
         "hold_load"),
        ("packer output data", r"^()u_packer\.(m_axis_tdata)", "out",
         lambda lane, word: d("u_packer.load"),
         "load"),
        ("register file setting hold", r"^()u_regs\.(set_hold)", "reg",
         lambda lane, word: d("u_regs.set_load"),
         "set_load"),
        ("register file status hold", r"^()u_regs\.(status_hold)", "core",
         lambda lane, word: d("u_regs.status_capture"),
         "status_capture"),
        ("sequencer tuning words", r"^()u_sequencer\.(accept_tune)", "core",
         lambda lane, word: d("u_sequencer.open_now"),
         "open_now"),
    ]


def read_activity(path):
    nets = {}
    scope = []
    window = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"^\(DURATION (\d+)\)$", text)
            if match:
                window = int(match.group(1))
                continue
            match = re.match(r"^\(INSTANCE (.*)$", text)
            if match:
                scope.append(match.group(1).replace("\\", ""))
                continue
            if text == "(NET":
                scope.append(None)
                continue
            if text == ")":
                if scope:
                    scope.pop()
                continue
            match = re.match(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$", text)
            if match:
                path_name = ".".join(part for part in scope if part) + "." + match.group(1).replace("\\", "")
                nets[path_name] = tuple(int(value) for value in match.groups()[1:])
    if not window or not nets:
        raise ValueError(f"activity: {path} gives no duration or no nets")
    return nets, window


def read_registers(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0] != "columns":
            raise ValueError(f"registers: {path} has no column line")
        names = header[1:]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "register" or len(fields) != len(names) + 1:
                raise ValueError(f"registers: {path} line {number} cannot be read")
            row = dict(zip(names, fields[1:]))
            for name in names[4:]:
                row[name] = float(row[name])
            rows.append(row)
    if not rows:
        raise ValueError(f"registers: {path} lists no register")
    return rows


def liberty_cell(path, cell):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise ValueError(f"liberty: no cell {cell}")
    end = text.find("\n    cell (", start + 1)
    return text[start:end]


def pin_block(cell_text, pin):
    start = cell_text.find(f'pin ("{pin}")')
    if start < 0:
        raise ValueError(f"liberty: no pin {pin}")
    depth = 0
    for position in range(cell_text.index("{", start), len(cell_text)):
        if cell_text[position] == "{":
            depth += 1
        elif cell_text[position] == "}":
            depth -= 1
            if depth == 0:
                return cell_text[start:position]
    raise ValueError(f"liberty: pin {pin} is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(block, kind):
    match = re.search(kind + r' \("[^"]*"\) \{(.*?)\}', block, re.S)
    if not match:
        raise ValueError(f"liberty: no {kind} table")
    body = match.group(1)
    first = numbers(re.search(r'index_1\("([^"]*)"\)', body).group(1))
    second_match = re.search(r'index_2\("([^"]*)"\)', body)
    second = numbers(second_match.group(1)) if second_match else None
    values = numbers(re.search(r"values\((.*?)\);", body, re.S).group(1))
    return first, second, values


def between(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            weight = (value - axis[index]) / (axis[index + 1] - axis[index])
            return index, weight
    return 0, 0.0


def lookup(entry, slew, load=None):
    first, second, values = entry
    row, row_weight = between(first, slew)
    if second is None:
        return values[row] + row_weight * (values[row + 1] - values[row])
    column, column_weight = between(second, load)
    width = len(second)
    corners = [values[(row + a) * width + column + b] for a in (0, 1) for b in (0, 1)]
    low = corners[0] + column_weight * (corners[1] - corners[0])
    high = corners[2] + column_weight * (corners[3] - corners[2])
    return low + row_weight * (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slew", type=float, default=0.15, help="clock slew at the gate (ns)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        nets, window = read_activity(arguments.activity)
        rows = read_registers(arguments.registers)
        gate_text = liberty_cell(arguments.liberty, GATE_CELL)
        clock_pin = pin_block(gate_text, "CLK")
        gated_pin = pin_block(gate_text, "GCLK")
        gate_clock_cap = float(re.search(r"\n\s*capacitance : ([0-9.]+)", clock_pin).group(1))
        clock_energy = lookup(table(clock_pin, "rise_power"), arguments.slew) + lookup(table(clock_pin, "fall_power"), arguments.slew)
        gated_tables = (table(gated_pin, "rise_power"), table(gated_pin, "fall_power"))
        group_list = groups(nets, window)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL {error}")
        return 1

    # energy of one clock edge in each flop master, measured with the data nets still
    per_edge = defaultdict(list)
    for row in rows:
        if row["clock_density_per_ns"] > 0:
            per_edge[row["master"]].append(row["clock_internal_mw"] / row["clock_density_per_ns"])
    edge_energy = {master: sum(values) / len(values) for master, values in per_edge.items()}
    for master in ("sky130_fd_sc_hd__sedfxtp_1", "sky130_fd_sc_hd__sdfxtp_1"):
        if master not in edge_energy:
            print(f"FAIL registers: no {master} with a running clock")
            return 1
    mux_ratio = edge_energy["sky130_fd_sc_hd__sdfxtp_1"] / edge_energy["sky130_fd_sc_hd__sedfxtp_1"]

    lines = []
    lines.append(f"window\t{window / 1000:.1f} ns")
    lines.append("edge_energy_fj\t" + "\t".join(
        f"{master.split('__')[1]}={energy * 1e9 / 1e6:.2f}" for master, energy in sorted(edge_energy.items())))
    lines.append(f"mux_ratio\t{mux_ratio:.3f}")
    lines.append(f"gate_clock_pin\t{gate_clock_cap * 1000:.2f} fF\t{clock_energy * 1000:.2f} fJ a cycle")

    lines.append("columns\tgroup\tlanes\tflops\twords\tgates\tduty\tbranch\tregister_mw\tclock_internal_mw\tleaf_mw"
                 "\tper_flop_internal_uw\tper_flop_leaf_uw\tsaved_flops_mw\tgates_mw\tsaving_mw\tenable")
    claimed = set()
    for label, pattern, domain, enable, note in group_list:
        full_density = 2.0 / PERIODS_NS[domain]
        words = defaultdict(list)
        for row in rows:
            match = re.match(pattern, row["instance"])
            if not match or row["instance"] in claimed:
                continue
            claimed.add(row["instance"])
            lane = match.group(1)
            if label == "extractor FIR delay line taps":
                key = (lane, (match.group(2), int(match.group(3)) // 17))
            elif label == "rotator output words":
                key = (lane, int(match.group(2)) // 32)
            else:
                key = (lane, match.group(2))
            words[key].append(row)
        if not words:
            print(f"FAIL groups: no flop matches {label}")
            return 1

        flops = register = clock_internal = leaf = saved = gate_power = 0.0
        duties = []
        branches = []
        gates = 0
        for (lane, word), members in words.items():
            try:
                word_duty = enable(lane, word if isinstance(word, tuple) else (None, word))
            except KeyError as error:
                print(f"FAIL {error}")
                return 1
            density = max(row["clock_density_per_ns"] for row in members)
            branch = density / full_density
            word_duty = min(word_duty, branch)
            duties.append(word_duty)
            branches.append(branch)
            share = word_duty / branch if branch > 0 else 0.0
            word_gates = math.ceil(len(members) / GATE_FLOPS)
            gates += word_gates
            flops += len(members)
            load_cap = 0.0
            for row in members:
                ratio = mux_ratio if "sedfxtp" in row["master"] else 1.0
                register += row["internal_mw"] + row["switching_mw"] + row["leakage_mw"]
                clock_internal += row["clock_internal_mw"]
                leaf += row["clock_net_share_mw"]
                saved += row["clock_internal_mw"] + row["clock_net_share_mw"] \
                    - (row["clock_internal_mw"] * ratio + row["clock_net_share_mw"]) * share
                if row["clock_density_per_ns"] > 0:
                    load_cap += 2 * row["clock_net_share_mw"] * 1e-3 / (VOLTAGE ** 2 * row["clock_density_per_ns"] * 1e9)
            # each gate: its clock pin every edge of the branch, on the tree as one more sink,
            # and its gated output on the enabled cycles
            gate_load_pf = load_cap * 1e12 / word_gates
            gated_energy = lookup(gated_tables[0], arguments.slew, gate_load_pf) + lookup(gated_tables[1], arguments.slew, gate_load_pf)
            per_gate = clock_energy * 1e-12 * density * 1e9 / 2 \
                + 0.5 * gate_clock_cap * 1e-12 * VOLTAGE ** 2 * density * 1e9 \
                + gated_energy * 1e-12 * word_duty * full_density * 1e9 / 2
            gate_power += per_gate * word_gates * 1e3
        lanes = len({lane for lane, _ in words})
        lines.append("group\t" + "\t".join([
            label, str(lanes), str(int(flops)), str(len(words)), str(gates),
            f"{sum(duties) / len(duties):.5f}", f"{sum(branches) / len(branches):.3f}",
            f"{register:.3f}", f"{clock_internal:.3f}", f"{leaf:.3f}",
            f"{clock_internal / flops * 1e3:.2f}", f"{leaf / flops * 1e3:.2f}",
            f"{saved:.3f}", f"{gate_power:.3f}", f"{saved - gate_power:.3f}", note]))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
