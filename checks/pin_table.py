#!/usr/bin/env python3
"""Write the signal pin table of Keithro-PNC integration (section Outline and pins) from a routed DEF.

Usage: pin_table.py ROUTED.def RUN > table.rst

Each row is a group of ports on one edge; positions are the pin centres along the edge in um from
the die's lower left corner. A port of a row that the DEF lacks, or a pin that is not on the row's
edge and layer, stops the script.
"""

import re
import sys

ROWS = [
    ("West", "met3", ["smp0_data[31:0]", "smp0_valid", "smp0_start", "smp0_txid[1:0]"]),
    ("West", "met3", ["smp1_data[31:0]", "smp1_valid", "smp1_start", "smp1_txid[1:0]"]),
    ("West", "met3", ["core_clk", "core_rst_n"]),
    ("West", "met3", ["smp2_data[31:0]", "smp2_valid", "smp2_start", "smp2_txid[1:0]"]),
    ("West", "met3", ["smp3_data[31:0]", "smp3_valid", "smp3_start", "smp3_txid[1:0]"]),
    ("East", "met3", ["out_clk", "out_rst_n"]),
    ("East", "met3", ["m_axis_tdata[255:0]"]),
    ("East", "met3", ["m_axis_tvalid", "m_axis_tlast"]),
    ("East", "met3", ["m_axis_tuser[13:0]"]),
    ("East", "met3", ["m_axis_tready"]),
    ("South", "met2", ["reg_clk", "reg_rst_n", "reg_req", "reg_we"]),
    ("South", "met2", ["reg_addr[15:0]"]),
    ("South", "met2", ["reg_wdata[31:0]"]),
    ("South", "met2", ["reg_ack"]),
    ("South", "met2", ["reg_rdata[31:0]"]),
    ("South", "met2", ["scan_clk", "test_mode", "scan_en"]),
]


def read_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    block = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and block):
        sys.exit("pin_table: no DIEAREA, UNITS or PINS section in %s" % path)
    scale = float(units.group(1))
    pins = {}
    for entry in block.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+)", entry)
        if not (layer and placed):
            if "USE POWER" in entry or "USE GROUND" in entry:
                continue
            sys.exit("pin_table: cannot read pin %s" % name)
        x = int(placed.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2
        y = int(placed.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2
        pins[name.replace("\\", "")] = (layer.group(1), x / scale, y / scale)
    return pins, int(die.group(1)) / scale, int(die.group(2)) / scale


def expand(port):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not bus:
        return [port]
    high, low = int(bus.group(2)), int(bus.group(3))
    return ["%s[%d]" % (bus.group(1), k) for k in range(low, high + 1)]


def edge_of(x, y, width, height):
    if x < 1.0:
        return "West"
    if x > width - 1.0:
        return "East"
    if y < 1.0:
        return "South"
    if y > height - 1.0:
        return "North"
    return "inside"


def position(pin, edge):
    return pin[2] if edge in ("West", "East") else pin[1]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    pins, width, height = read_pins(sys.argv[1])
    run = sys.argv[2]
    print("The die is %.2f by %.2f um (run %s)." % (width, height, run))
    print()
    print(".. list-table:: Signal pins (run %s, written by ``checks/pin_table.py``)" % run)
    print("   :header-rows: 1")
    print()
    print("   * - Edge\n     - Layer\n     - Ports\n     - Position (um)")
    axis = {"West": "y", "East": "y", "South": "x"}
    for edge, layer, ports in ROWS:
        places = []
        for port in ports:
            for name in expand(port):
                if name not in pins:
                    sys.exit("pin_table: no pin %s" % name)
                pin = pins[name]
                if pin[0] != layer or edge_of(pin[1], pin[2], width, height) != edge:
                    sys.exit("pin_table: %s is on %s at the %s edge, not %s on %s"
                             % (name, pin[0], edge_of(pin[1], pin[2], width, height), layer, edge))
                places.append(position(pin, edge))
        if len(places) == 1:
            where = "%s = %.2f" % (axis[edge], places[0])
        elif len(places) <= 3:
            where = "%s = %s" % (axis[edge], ", ".join("%.2f" % p for p in places))
        else:
            where = "%s = %.2f to %.2f" % (axis[edge], min(places), max(places))
        names = ", ".join("``%s``" % p for p in ports)
        print("   * - %s\n     - %s\n     - %s\n     - %s" % (edge, layer, names, where))
    scan_in = [pins.get("scan_in[%d]" % k) for k in range(24)]
    scan_out = [pins.get("scan_out[%d]" % k) for k in range(24)]
    if None in scan_in or None in scan_out:
        sys.exit("pin_table: a scan pin is missing")
    for pin in scan_in + scan_out:
        if pin[0] != "met2" or edge_of(pin[1], pin[2], width, height) != "South":
            sys.exit("pin_table: a scan pin is not on met2 at the south edge")
    xs = [p[1] for p in scan_in]
    if xs != sorted(xs):
        sys.exit("pin_table: scan_in pins are not in index order")
    gaps = [b - a for a, b in zip(xs, xs[1:])]
    offsets = {round(o[1] - i[1], 2) for i, o in zip(scan_in, scan_out)}
    if len(offsets) != 1:
        sys.exit("pin_table: scan_out pins stand at %s from their scan_in pins" % sorted(offsets))
    print("   * - South\n     - met2\n     - ``scan_in[k]``, k = 0 to 23")
    print("     - x = %.2f to %.2f, in index order, %.2f to %.2f apart" % (xs[0], xs[-1], min(gaps), max(gaps)))
    print("   * - South\n     - met2\n     - ``scan_out[k]``, k = 0 to 23")
    print("     - %.2f um east of ``scan_in[k]``" % offsets.pop())


if __name__ == "__main__":
    main()
