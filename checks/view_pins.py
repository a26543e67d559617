"""usage: python3 checks/view_pins.py DESIGN LEF GDS REPORT"""

import re
import sys
from collections import defaultdict

import klayout.db as db

# GDS layer numbers of the routing layers; pins are drawn on datatype 16 and labelled on datatype 5
LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
DRAWN_DATATYPE = 20
BOUNDARY = (235, 4)
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")


def fail(message):
    print(f"FAIL view pins: {message}")
    sys.exit(1)


def read_lef(path, design):
    """Pins as {(name, layer, box)} in nanometres, the macro's size, the pins' uses and the obstructions."""
    shapes = set()
    obstructions = defaultdict(set)
    in_obstruction = False
    uses = {}
    size = None
    macro = pin = layer = None
    in_port = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                fail(f"{path} line {number}: origin {words[1]} {words[2]} is not at 0 0")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin:
                uses[pin] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                box = tuple(round(float(word) * 1000) for word in words[1:5])
                obstructions[layer].add(box)
            elif in_obstruction and words[0] == "END":
                in_obstruction = False
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                values = [float(word) for word in words[1:5] if word not in ("MASK",)]
                box = tuple(round(value * 1000) for value in values)
                shapes.add((pin, layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
            elif words[0] in ("POLYGON", "VIA") and in_port:
                fail(f"{path} line {number}: pin {pin} has a {words[0]}, which this check does not compare")
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == design:
                macro = None
    if size is None:
        fail(f"{path} has no macro {design}")
    return shapes, size, uses, obstructions


def read_gds(path, design):
    """Pin shapes of the top cell as {(name, layer, box)} in nanometres, the labels' faults, and the die's box.

    The DEF reader names each pin shape by a property and puts one label of the pin's name on one of its shapes.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        fail(f"{path} has no cell {design}")
    scale = layout.dbu * 1000
    shapes = set()
    faults = []
    for name, number in LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        pins = defaultdict(list)
        for shape in top.shapes(pin_layer).each():
            if not shape.is_box():
                faults.append(f"{name} pin shape that is not a rectangle: {shape}")
                continue
            pin = shape.property(1)
            box = shape.box
            nanometres = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
            if pin is None:
                faults.append(f"{name} pin shape without a name: {nanometres}")
                continue
            pins[pin].append(box)
            shapes.add((str(pin), name, nanometres))
        # a pin shape without drawn metal under it cannot be reached by a wire of the top
        drawn_layer = layout.find_layer(number, DRAWN_DATATYPE)
        drawn = db.Region(top.shapes(drawn_layer)) if drawn_layer is not None else db.Region()
        uncovered = db.Region(top.shapes(pin_layer)) - drawn
        for box in uncovered.each():
            box = box.bbox()
            faults.append(f"{name} pin area without drawn metal: "
                          f"{' '.join(f'{value * scale / 1000:.3f}' for value in (box.left, box.bottom, box.right, box.top))}")
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        labelled = set()
        if label_layer is not None:
            for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                text = shape.text.string
                point = shape.text.trans.disp
                if any(box.contains(point) for box in pins.get(text, [])):
                    labelled.add(text)
                else:
                    faults.append(f"{name} label {text} off every shape of its pin")
        for pin in sorted(set(pins) - labelled):
            faults.append(f"{name} pin {pin} without a label")
    boundary_layer = layout.find_layer(*BOUNDARY)
    die = None
    if boundary_layer is not None and not top.shapes(boundary_layer).is_empty():
        box = db.Region(top.shapes(boundary_layer)).bbox()
        die = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    return shapes, faults, die


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    design, lef_path, gds_path, report_path = sys.argv[1:]
    lef_shapes, size, uses, obstructions = read_lef(lef_path, design)
    gds_shapes, faults, die = read_gds(gds_path, design)

    # shapes of one pin may overlap in either file, so each side's shapes are compared as sets
    only_lef = sorted(lef_shapes - gds_shapes)
    only_gds = sorted(gds_shapes - lef_shapes)
    problems = []
    for pin, layer, box in only_lef:
        problems.append(f"LEF only: {pin} {layer} {' '.join(f'{value / 1000:.3f}' for value in box)}")
    for pin, layer, box in only_gds:
        problems.append(f"GDS only: {pin} {layer} {' '.join(f'{value / 1000:.3f}' for value in box)}")
    problems.extend(f"GDS {fault}" for fault in faults)
    if die is None:
        problems.append("GDS has no die boundary")
    elif die != (0, 0) + size:
        problems.append(f"LEF size {size[0] / 1000:.3f} x {size[1] / 1000:.3f} against the GDS boundary {die}")

    lef_pins = {pin for pin, _, _ in lef_shapes}
    gds_pins = {pin for pin, _, _ in gds_shapes}
    supply_layers = sorted({layer for pin, layer, _ in lef_shapes if uses.get(pin) in ("POWER", "GROUND")})
    signal_layers = sorted({layer for pin, layer, _ in lef_shapes if uses.get(pin) not in ("POWER", "GROUND")})
    if supply_layers != ["met5"]:
        problems.append(f"supply pins on {' '.join(supply_layers) or 'no layer'}, met5 alone wanted")
    # the signal layers are closed over the whole die, and met5 is left to the supply straps
    die_box = (0, 0) + size
    for layer in SIGNAL_LAYERS:
        if die_box not in obstructions.get(layer, set()):
            problems.append(f"no obstruction over the whole die on {layer}")
    if obstructions.get("met5"):
        problems.append(f"{len(obstructions['met5'])} obstructions on met5")
    with open(report_path, "w") as report:
        report.write(f"lef\t{lef_path}\ngds\t{gds_path}\n")
        report.write(f"lef_pins\t{len(lef_pins)}\ngds_pins\t{len(gds_pins)}\n")
        report.write(f"lef_shapes\t{len(lef_shapes)}\ngds_shapes\t{len(gds_shapes)}\n")
        report.write(f"signal_pin_layers\t{' '.join(signal_layers)}\nsupply_pin_layers\t{' '.join(supply_layers)}\n")
        report.write(f"size_um\t{size[0] / 1000:.3f} {size[1] / 1000:.3f}\n")
        report.write(f"obstruction_layers\t{' '.join(sorted(obstructions))}\n")
        report.write(f"differences\t{len(problems)}\n")
        for problem in problems:
            report.write(f"  {problem}\n")
    print(f"view pins: {len(lef_pins)} pins, {len(lef_shapes)} shapes in the LEF, {len(gds_shapes)} in the GDS, "
          f"signal pins on {' '.join(signal_layers)}, supply pins on {' '.join(supply_layers)}")
    if problems:
        fail(f"{len(problems)} differences, such as {problems[0]} ({report_path})")
    print("view pins: passed")


main()
