# Layout picture of fge by unit

import glob
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]

units = [
    ("u_in", "#1f77b4"), ("u_cfg", "#aec7e8"), ("u_linebuf", "#17becf"),
    ("u_fdct", "#2ca02c"), ("u_noise", "#98df8a"), ("u_shrink", "#bcbd22"),
    ("u_idct", "#ff7f0e"), ("u_ola", "#ffbb78"), ("u_resid", "#d62728"),
    ("u_hist", "#ff9896"), ("u_queue", "#9467bd"), ("u_covar", "#c5b0d5"),
    ("u_rec", "#8c564b"), ("clock tree", "#000000"), ("other", "#c7c7c7"),
]
macro_names = {
    "u_linebuf.u_lb0": "LB0", "u_linebuf.u_lb1": "LB1", "u_covar.u_ft": "FT",
    "u_ola.u_oa0": "OA0", "u_ola.u_oa1": "OA1",
    "u_queue.u_q0": "Q0", "u_queue.u_q1": "Q1", "u_queue.u_q2": "Q2", "u_queue.u_q3": "Q3",
}

# Read the cell sizes
sizes = {}
for lef in lefs:
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# Read the placed instances and the small nets from the DEF
instances = []
nets = []
die = None
units_per_micron = 1000.0
section = None
with open(def_file) as handle:
    text = ""
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units_per_micron for value in numbers]
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and line.lstrip().startswith("-"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                x = float(match.group(3)) / units_per_micron
                y = float(match.group(4)) / units_per_micron
                instances.append((name, match.group(2), x, y, match.group(5)))
        elif section == "NETS":
            text += line
            if line.rstrip().endswith(";"):
                connections = text.split(" + ")[0]
                names = [pair[0].replace("\\", "") for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
                names = [name for name in names if name != "PIN" and not re.match(r"-?\d+$", name)]
                if 1 < len(names) <= 40:
                    nets.append(names)
                text = ""
print("Read %d instances and %d nets from %s" % (len(instances), len(nets), def_file))

# Give each named register its unit, then give the unnamed logic the unit
# that most of its neighbours have
unit_of = {}
neighbours = {}
for name, master, x, y, orient in instances:
    unit = name.split(".", 1)[0]
    if unit.startswith("u_") and "." in name:
        unit_of[name] = unit
for names in nets:
    for name in names:
        neighbours.setdefault(name, []).extend(names)
for step in range(12):
    found = {}
    for name, master, x, y, orient in instances:
        if name in unit_of or name not in neighbours:
            continue
        votes = {}
        for other in neighbours[name]:
            if other in unit_of:
                votes[unit_of[other]] = votes.get(unit_of[other], 0) + 1
        if votes:
            found[name] = max(votes, key=votes.get)
    if not found:
        break
    unit_of.update(found)

# Draw one layer a unit, the macros and a legend
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fge")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(units)}
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)

for name, master, x, y, orient in instances:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fake"):
        top.shapes(macro_layer).insert(box)
        label = macro_names.get(name.rsplit(".", 1)[0], name)
        for key, short in macro_names.items():
            if name.startswith(key):
                label = short
        top.shapes(text_layer).insert(pya.DText(label, pya.DTrans(box.center())))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name.startswith(("clkbuf", "clkload", "clkleaf_", "clkgroup_", "clkroot_", "clkquadrant_", "clktap_", "clktile_")):
        unit = "clock tree"
    else:
        unit = unit_of.get(name, "other")
    top.shapes(layers[unit]).insert(box)

x_low, y_low, x_high, y_high = die
top.shapes(die_layer).insert(pya.DBox(x_low, y_low, x_high, y_high))
for index, (name, _) in enumerate(units):
    y = y_high - 6 - index * 9
    top.shapes(layers[name]).insert(pya.DBox(x_high + 6, y, x_high + 12, y + 5))
    top.shapes(text_layer).insert(pya.DText(name, pya.DTrans(pya.DVector(x_high + 15, y + 2.5))))

# Colour the layers and save
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("grid-visible", "false")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
colours = {index + 1: (int(colour[1:], 16), 0, 0) for index, (_, colour) in enumerate(units)}
colours.update({100: (0x404040, 1, 2), 101: (0x000000, 1, 1), 102: (0x000000, 1, 2)})
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour, pattern, width = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    layer.next()
print("Drew " + ", ".join("%s %d" % (name, top.shapes(layers[name]).size()) for name, _ in units))
view.zoom_box(pya.DBox(x_low - 3, y_low - 3, x_high + 60, y_high + 3))
view.save_image(png_file, 1400, 930)
print("Wrote " + png_file)
