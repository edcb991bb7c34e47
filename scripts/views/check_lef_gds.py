# Abstract against layout

import argparse
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the pin and label layers of the platform's DEF reader
def read_layer_map(lyt_file):
    with open(lyt_file) as handle:
        text = handle.read()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if not lefdef:
        fail(f"{lyt_file} has no lefdef section")
    section = lefdef.group(1)
    settings = {}
    for key in ("pins-suffix", "pins-datatype", "labels-suffix", "labels-datatype"):
        found = re.search(rf"<{key}>(.*?)</{key}>", section)
        if not found:
            fail(f"{lyt_file} does not set {key}")
        settings[key] = found.group(1)
    layer_map = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", section)
    if not layer_map:
        fail(f"{lyt_file} has no layer map for LEF and DEF")
    entries = {}
    for entry in re.findall(r"'([^']*)'", layer_map.group(1)):
        name, target = [part.strip() for part in entry.split(":")]
        layer, datatype = target.split("/")
        entries[name] = (int(layer), int(datatype))

    pins = {}
    labels = {}
    for name, (layer, datatype) in entries.items():
        if name.endswith(settings["pins-suffix"]):
            if datatype != int(settings["pins-datatype"]):
                fail(f"{name} is mapped to datatype {datatype}, not the pin datatype {settings['pins-datatype']}")
            pins[name[: -len(settings["pins-suffix"])]] = (layer, datatype)
        elif name.endswith(settings["labels-suffix"]):
            labels[name[: -len(settings["labels-suffix"])]] = (layer, datatype)
    for name in pins:
        if name not in labels or labels[name][1] != int(settings["labels-datatype"]):
            fail(f"pin layer {name} has no label layer of datatype {settings['labels-datatype']}")
    outline = entries.get("DIEAREA")
    if not pins or outline is None:
        fail(f"{lyt_file} maps no pin layers or no DIEAREA")
    return pins, labels, outline


# Read the macro's size, origin and pin rectangles; stop on any statement
# that is not understood
def read_lef(lef_file, macro):
    units = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    lines = open(lef_file).read().split("\n")
    in_macro = False
    block = []
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{lef_file}:{number}"
        if not in_macro:
            if keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif keyword == "MACRO" and words[1] == macro:
                in_macro = True
            continue
        if keyword == "END":
            if not block:
                if words[1:] != [macro]:
                    fail(f"{where}: unexpected END {' '.join(words[1:])}")
                in_macro = False
                continue
            closed = block.pop()
            if closed == "PIN":
                pin = None
            layer = None
            continue
        context = block[-1] if block else "MACRO"
        if context == "MACRO":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins.setdefault(pin, [])
                block.append("PIN")
            elif keyword == "OBS":
                block.append("OBS")
            else:
                fail(f"{where}: statement not understood: {line}")
        elif context == "PIN":
            if keyword in ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                           "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                continue
            if keyword == "PORT":
                block.append("PORT")
            else:
                fail(f"{where}: statement not understood: {line}")
        elif context == "PORT":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "CLASS":
                continue
            else:
                fail(f"{where}: statement not understood: {line}")
        elif context == "OBS":
            if keyword not in ("LAYER", "RECT"):
                fail(f"{where}: statement not understood in OBS: {line}")
    if units is None or size is None:
        fail(f"{lef_file} has no DATABASE MICRONS or no SIZE for {macro}")
    if block or in_macro:
        fail(f"{lef_file} ends inside MACRO {macro}")
    return units, size, origin, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="fge")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyt"))
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.gds, arguments.lyt):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Check the layer map first
    pin_layers, label_layers, outline_layer = read_layer_map(arguments.lyt)
    print(f"Layer map {arguments.lyt}: {len(pin_layers)} pin layers, "
          + ", ".join(f"{name} {layer}/{datatype}" for name, (layer, datatype) in sorted(pin_layers.items())))

    units, size, origin, lef_pins = read_lef(arguments.lef, arguments.top)
    shapes = sum(len(rects) for rects in lef_pins.values())
    print(f"LEF {arguments.lef}: {arguments.top} {size[0]} x {size[1]} um, {len(lef_pins)} pins, {shapes} pin shapes")
    if not lef_pins or not shapes:
        fail("the LEF has no pin shapes")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
    dbu = layout.dbu
    # LEF coordinates carry 1/units um; a GDS coordinate matches when it
    # rounds to the same LEF value
    tolerance = 0.5 / units
    print(f"GDS {arguments.gds}: database unit {dbu} um, tolerance {tolerance} um")

    # Compare the outline
    outline_index = layout.find_layer(*outline_layer)
    if outline_index is None:
        fail(f"{arguments.gds} has no DIEAREA layer {outline_layer[0]}/{outline_layer[1]}")
    region = kdb.Region(top.shapes(outline_index))
    if region.is_empty():
        fail(f"{arguments.top} has no outline on {outline_layer[0]}/{outline_layer[1]}")
    box = region.bbox()
    gds_outline = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    lef_outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    print(f"Outline: GDS {gds_outline[2] - gds_outline[0]:.4f} x {gds_outline[3] - gds_outline[1]:.4f} um, "
          f"LEF {size[0]} x {size[1]} um")
    if abs((gds_outline[2] - gds_outline[0]) - size[0]) > tolerance \
            or abs((gds_outline[3] - gds_outline[1]) - size[1]) > tolerance:
        fail("the outlines differ in size")
    # LEF geometry is relative to the macro origin, GDS to the DEF origin
    shift_x = gds_outline[0] - lef_outline[0]
    shift_y = gds_outline[1] - lef_outline[1]

    # Collect the GDS pin shapes by layer, named by the DEF reader's pin
    # property, and the pin labels
    gds_pins = {}
    labels = {}
    for layer_name, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        shapes_on_layer = []
        if index is not None:
            for shape in top.shapes(index).each():
                if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                    continue
                if not shape.polygon.is_box():
                    fail(f"pin shape on {layer_name} is not a rectangle: {shape}")
                name = shape.property(1)
                if name is None:
                    fail(f"pin shape on {layer_name} at {shape.bbox()} has no pin name property")
                shapes_on_layer.append((str(name), shape.bbox()))
        gds_pins[layer_name] = shapes_on_layer
        label_index = layout.find_layer(*label_layers[layer_name])
        if label_index is not None:
            for shape in top.shapes(label_index).each(kdb.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append((layer_name, shape.text_pos))
    print(f"GDS pin shapes: {sum(len(found) for found in gds_pins.values())}, labels: {sum(len(found) for found in labels.values())}")

    def position(box):
        return (f"({box.left * dbu - shift_x:.4f}, {box.bottom * dbu - shift_y:.4f}) "
                f"({box.right * dbu - shift_x:.4f}, {box.top * dbu - shift_y:.4f})")

    # Match each LEF pin shape to a GDS pin shape of the same pin and layer
    matched = set()
    missing = 0
    for pin in sorted(lef_pins):
        for layer_name, x1, y1, x2, y2 in lef_pins[pin]:
            if layer_name not in gds_pins:
                fail(f"pin {pin} lies on {layer_name}, which has no pin layer in the map")
            found = None
            for number, (name, box) in enumerate(gds_pins[layer_name]):
                if (name == pin
                        and abs(box.left * dbu - shift_x - x1) <= tolerance
                        and abs(box.bottom * dbu - shift_y - y1) <= tolerance
                        and abs(box.right * dbu - shift_x - x2) <= tolerance
                        and abs(box.top * dbu - shift_y - y2) <= tolerance):
                    found = number
                    break
            if found is None:
                print(f"  {pin}: no GDS pin shape on {layer_name} at ({x1}, {y1}) ({x2}, {y2})")
                missing += 1
                continue
            matched.add((layer_name, found))
    print(f"Matched {len(matched)} of {shapes} LEF pin shapes")

    # Every GDS pin shape must be in the LEF too
    extra = 0
    for layer_name, shapes_on_layer in gds_pins.items():
        for number, (name, box) in enumerate(shapes_on_layer):
            if (layer_name, number) not in matched:
                print(f"  {name}: GDS pin shape on {layer_name} at {position(box)} is not in the LEF")
                extra += 1
    print(f"GDS pin shapes not in the LEF: {extra}")

    # Every pin needs a label on one of its shapes
    unlabelled = 0
    for pin in sorted(lef_pins):
        placed = [(layer_name, box) for layer_name, shapes_on_layer in gds_pins.items()
                  for name, box in shapes_on_layer if name == pin]
        if not any(layer_name == label_layer and box.contains(point)
                   for layer_name, box in placed for label_layer, point in labels.get(pin, [])):
            print(f"  {pin}: no label on its pin shapes")
            unlabelled += 1
    print(f"Pins without a label: {unlabelled}")

    if missing or extra or unlabelled:
        fail(f"{missing} LEF pin shapes unmatched, {extra} GDS pin shapes not in the LEF, {unlabelled} pins unlabelled")
    print(f"PASS: outline and {shapes} pin shapes of {len(lef_pins)} pins agree")


if __name__ == "__main__":
    main()
