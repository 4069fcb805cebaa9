#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

# LEF coordinates have three decimals, so shapes are compared in nanometres
NM = 1000

failures = []


def fail(message):
    failures.append(message)
    print(f"pin_check: FAIL {message}")


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * NM), round(float(words[3]) * NM))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = tuple(round(float(word) * NM) for word in words[1:5])
                pin["shapes"].append((layer, box))
    return size, pins


def read_layer_map(path):
    with open(path) as file:
        text = file.read()
    pin_layers = {}
    label_layers = {}
    for name, purpose, number, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        target = pin_layers if purpose == "PIN" else label_layers
        target[name] = (int(number), int(datatype))
    return pin_layers, label_layers


def read_gds(path, pin_layers, label_layers):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    scale = layout.dbu * NM
    boxes = set()
    labels = []
    for name, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                box = shape.bbox()
                boxes.add((name, tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))))
    for name, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            position = shape.text_trans.disp
            labels.append((shape.text_string, name, round(position.x * scale), round(position.y * scale)))
    return top.name, boxes, labels


def expand(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def list_rows(text):
    rows = []
    for block in re.split(r"\n   \* - ", text)[1:]:
        cells = re.split(r"\n     - ?", "\n     - " + block.split("\n\n")[0].strip())[1:]
        rows.append([" ".join(cell.split()) for cell in cells])
    return rows


# a section up to the next heading of its level or above: "-" for sections, "~" for subsections
def section(text, title, underline):
    ends = "-=" if underline == "-" else "-~="
    match = re.search(rf"^{re.escape(title)}\n{re.escape(underline)}+\n(.*?)(?=^\S[^\n]*\n[{ends}]{{3,}}\n|\Z)",
                      text, re.M | re.S)
    return match.group(1) if match else None


# ports named in a cell of the pin map
GROUPS = {"A stream": "a_", "APB": "apb_p", "AXI AR and R channels": "m_axi_", "C stream": "c_"}


def cell_ports(cell, names):
    found = set()
    for part in [part.strip() for part in cell.split(",")]:
        if part.startswith("``"):
            port = part.strip("`")
            found.update(name for name in names if name == port or name.startswith(port + "["))
        elif part in GROUPS:
            found.update(name for name in names if name.startswith(GROUPS[part]))
        else:
            fail(f"pin map names '{part}', which is no port or interface")
    return found


# LEF against GDS: the same pin shapes, and a label of its own inside each pin
def check_gds(args, pins, signals):
    pin_layers, label_layers = read_layer_map(args.lyt)
    top, gds_boxes, labels = read_gds(args.gds, pin_layers, label_layers)
    print(f"pin_check: {args.revision}: {len(pins)} LEF pins ({len(signals)} signal), {len(gds_boxes)} GDS pin "
          f"shapes and {len(labels)} labels in {top}")

    lef_boxes = {(layer, box) for pin in pins.values() for layer, box in pin["shapes"]}
    for layer, box in sorted(lef_boxes - gds_boxes):
        fail(f"LEF pin shape {layer} {box} nm is not a GDS pin shape")
    for layer, box in sorted(gds_boxes - lef_boxes):
        fail(f"GDS pin shape {layer} {box} nm is in no LEF pin")
    for text, layer, x, y in labels:
        if text not in pins:
            fail(f"GDS label {text} on {layer} names no LEF pin")
    for name, pin in pins.items():
        inside = [label for label in labels if label[0] == name and any(
            layer == label[1] and box[0] <= label[2] <= box[2] and box[1] <= label[3] <= box[3]
            for layer, box in pin["shapes"])]
        if not inside:
            fail(f"pin {name} has no GDS label inside its shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=["base", "eco"], required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lyt")
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--base-lef")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    signals = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
    if args.gds:
        check_gds(args, pins, signals)
    else:
        print(f"pin_check: {args.revision}: {len(pins)} LEF pins ({len(signals)} signal), no GDS given, not compared")

    # ports of the interface document
    with open(args.doc) as file:
        doc = file.read()
    ports = section(doc, "Ports", "-")
    expected = set()
    for row in list_rows(ports or ""):
        if row[0].startswith("``"):
            expected.update(expand(row[0].strip("`"), int(row[1])))
    for name in sorted(expected - set(signals)):
        fail(f"port {name} of the interface has no LEF pin")
    for name in sorted(set(signals) - expected):
        fail(f"LEF pin {name} is no port of the interface")

    # pin map: edges, layers, C stream order and span
    pin_map = section(doc, "Pin map", "-")
    if pin_map is None:
        fail("the interface has no pin map")
        return
    die = re.search(r"die \(([\d.]+) x ([\d.]+) um\)", pin_map)
    if die and (abs(size[0] - float(die.group(1)) * NM) > 5 or abs(size[1] - float(die.group(2)) * NM) > 5):
        fail(f"LEF size {size[0] / NM} x {size[1] / NM} um is not the die of the pin map")
    width, height = size
    rows = list_rows(section(pin_map, "Base" if args.revision == "base" else "ECO revision", "~") or "")
    if not rows:
        fail(f"the pin map has no table for the {args.revision} revision")
    placed = {}
    for row in rows[1:]:
        edge, cell, layer = row[0], row[1], row[2]
        span = row[3] if len(row) > 3 else ""
        for name in sorted(cell_ports(cell, signals)):
            placed[name] = (edge, layer)
            for shape_layer, (x0, y0, x1, y1) in pins[name]["shapes"]:
                side = edge.split(",")[0]
                on_edge = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}[side]
                if "lower half" in edge:
                    on_edge = on_edge and y1 <= height / 2
                if "west half" in edge:
                    on_edge = on_edge and x1 <= width / 2
                if "east half" in edge:
                    on_edge = on_edge and x0 >= width / 2
                if not on_edge:
                    fail(f"pin {name} at {(x0, y0, x1, y1)} nm is off the {edge} edge")
                if shape_layer != layer:
                    fail(f"pin {name} is on {shape_layer}, not {layer}")
        if cell == "C stream":
            axis = 1 if edge.startswith("east") else 0
            centres = {name: sum(box[axis] + box[axis + 2] for _, box in pins[name]["shapes"]) / 2 /
                       len(pins[name]["shapes"]) for name in signals if name.startswith("c_")}
            order = sorted(centres, key=centres.get)
            wanted = ["c_valid", "c_ready"] + [f"c_data[{index}]" for index in range(64)]
            if order != wanted:
                place = next(index for index, (found, want) in enumerate(zip(order, wanted)) if found != want)
                fail(f"C stream pins on the {edge} edge are out of order: {order[place]} is pin {place + 1} along "
                     f"the edge, where the order c_valid, c_ready, c_data[0] to c_data[63] puts {wanted[place]}")
            numbers = re.findall(r"[\d.]+", span)
            if len(numbers) == 2:
                # the pin map gives the first and last pin centres
                low = min(centres.values()) / NM
                high = max(centres.values()) / NM
                if abs(low - float(numbers[0])) > 0.01 or abs(high - float(numbers[1])) > 0.01:
                    fail(f"C stream pin centres span {low:.3f} to {high:.3f} um, the pin map {numbers[0]} to {numbers[1]} um")
                else:
                    print(f"pin_check: C stream pin centres span {low:.3f} to {high:.3f} um as in the pin map")
            else:
                print(f"pin_check: C stream span not stated in the pin map ('{span}'), not checked")
    for name in signals:
        if name not in placed:
            fail(f"pin {name} is in no row of the pin map")

    # two routing tracks between neighbours on an edge
    for side in ("west", "east", "south", "north"):
        axis = 1 if side in ("west", "east") else 0
        centres = sorted((box[axis] + box[axis + 2]) / 2 for name in signals for _, box in pins[name]["shapes"]
                         if {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0,
                             "north": box[3] == height}[side])
        gaps = [b - a for a, b in zip(centres, centres[1:])]
        if gaps and min(gaps) < 96:
            fail(f"pins on the {side} edge are {min(gaps)} nm apart, less than two tracks (96 nm)")

    # the ECO moves only the C stream
    if args.base_lef and not os.path.exists(args.base_lef):
        print(f"pin_check: no base LEF {args.base_lef}, the other pins are not compared with the base")
    elif args.base_lef:
        base_size, base_pins = read_lef(args.base_lef)
        if base_size != size:
            fail("the ECO outline differs from the base's")
        for name, pin in base_pins.items():
            if not name.startswith("c_") and pins.get(name, {}).get("shapes") != pin["shapes"]:
                fail(f"pin {name} moved from its place in the base")


main()
if failures:
    print(f"pin_check: FAIL {len(failures)} problems")
    sys.exit(1)
print("pin_check: PASS")
