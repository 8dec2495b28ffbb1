import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="draw the clock structure of clk over the floorplan")
parser.add_argument("--levels-only", action="store_true", help="draw a tree without taps by depth alone")
parser.add_argument("definition")
parser.add_argument("picture")
arguments = parser.parse_args()
lef_folder = os.path.join(os.environ["PLATFORM_DIR"], "lef")
lefs = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")]
lefs += [os.path.join(lef_folder, name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32")]

# library: sizes and classes of masters and sites
library = {}
for path in lefs:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name, usage = words[1], ""
            elif name and words[:1] == ["CLASS"]:
                usage = words[1]
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                library[name], name = (size, usage), None


def sections(path):
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["END"] and words[1:] == [section]:
                section = None
            elif words[:1] and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words:
                yield section, line, words


# design: outline, rows, components, pins and net connections
design, micron, die, rows, components, pins, terminals, net = None, None, None, [], {}, {}, {}, None
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
for section, line, words in sections(arguments.definition):
    if section is None and words[0] == "DESIGN":
        design = words[1]
    elif section is None and words[0] == "UNITS":
        micron = float(words[3])
    elif section is None and words[0] == "DIEAREA":
        die = db.Box(*[int(value) for value in re.findall(r"-?\d+", line)[:4]])
    elif section is None and words[0] == "ROW":
        rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    elif section in ("COMPONENTS", "PINS"):
        if words[0] == "-":
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                components[name] = [words[2], None]
        placement = re.search(r"\+ (PLACED|FIXED) " + point + r"\s*(\S+)", line)
        if placement and section == "COMPONENTS":
            (master, _), orientation = components[name], placement.group(4)
            (width, height), _ = library.get(master, ((0, 0), ""))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(placement.group(2)), int(placement.group(3))
            components[name][1] = db.Box(x, y, x + round(width * micron), y + round(height * micron))
        elif placement:
            pins[name] = db.Point(int(placement.group(2)), int(placement.group(3)))
    elif section == "NETS":
        if words[0] == "-":
            net = terminals[words[1]] = []
        if net is not None:
            head = line.split(" + ")[0].split(";")[0]
            net += [(name.replace("\\", ""), port) for name, port in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if "+" in words or ";" in words:
                net = None
if design is None or micron is None or die is None or not rows or not components or not terminals:
    sys.exit("no design name, units, outline, rows, components or nets in " + arguments.definition)
missing = sorted({master for master, _ in components.values()} - set(library))
unplaced = [name for name, (_, box) in components.items() if box is None]
if missing or unplaced:
    sys.exit("%d masters without a LEF size and %d components without a placement" % (len(missing), len(unplaced)))
clock_net = next((name for name, net in terminals.items() if ("PIN", "clk") in net), None)
if clock_net is None or "clk" not in pins:
    sys.exit("no net on the clk port in " + arguments.definition)
core = db.Box()
for site, x, y, count, step in rows:
    core += db.Box(x, y, x + count * step, y + round(library[site][0][1] * micron))

# trace the network from the port through buffers, inverters and clock gates
net_of = collections.defaultdict(dict)
for name, net in terminals.items():
    for instance, port in net:
        net_of[instance][port] = name
kinds = [("root", "clock_root"), ("arm", "clock_arm"), ("tap", "clock_tap_"), ("driver", "clock_driver"),
         ("fanout", "clock_fanout"), ("fanout", "clock_gate_fanout"), ("leaf", "clock_leaf"), ("SRAM buffer", "sram_clock_buffer"),
         ("delay", "load_clock_delay")]
cells, driven, sinks = {}, {clock_net: None}, collections.defaultdict(list)
queue = collections.deque([(clock_net, None)])
while queue:
    net, driver = queue.popleft()
    above = cells[driver] if driver else {"depth": 0, "stages": 0, "tap": None}
    for instance, port in terminals[net]:
        master = components[instance][0] if instance in components else ""
        buffer = re.match(r"(BUF|INV|HB)", master) and port == "A"
        output = "Y" if buffer else "GCLK" if master.startswith("ICG") and port == "CLK" else None
        if instance in ("PIN", driver) or instance in cells:
            continue
        if output is None:
            sinks[driver].append(instance)
            continue
        kind = next((kind for kind, prefix in kinds if instance.startswith(prefix)), None)
        kind = kind or ("gate" if master.startswith("ICG") else "depth %d" % (above["depth"] + 1))

        # write-data delay buffers are not counted as stages, since the stage limit leaves them aside
        cells[instance] = {"kind": kind, "depth": above["depth"] + 1, "parent": driver,
                           "stages": above["stages"] + (kind != "delay"),
                           "tap": instance if kind == "tap" else above["tap"]}
        if output in net_of[instance]:
            driven[net_of[instance][output]] = instance
            queue.append((net_of[instance][output], instance))
counts = collections.Counter(cell["kind"] for cell in cells.values())
stages = [cells[driver]["stages"] if driver else 0 for driver, names in sinks.items() for _ in names]
if not stages:
    sys.exit("no register or SRAM on the network of %s in %s" % (clock_net, arguments.definition))
print("%s: %d cells on the network of %s, %d sinks %d to %d stages from the port" % (
    design, len(cells), clock_net, len(stages), min(stages), max(stages)))
print("  " + ", ".join("%s %d" % item for item in sorted(counts.items())))
if not counts["tap"] and not arguments.levels_only:
    sys.exit("no cell named clock_tap_* on the network of clk in %s (--levels-only draws a tree without taps)"
             % arguments.definition)


# leaves are grouped by their tap, or without taps by their ancestor two cells below the port
def group(name):
    while name and not cells[name]["tap"] and cells[name]["depth"] > 2:
        name = cells[name]["parent"]
    return name and (cells[name]["tap"] or name)


groups = [name for name, cell in cells.items() if cell["kind"] == "tap" or not counts["tap"] and cell["depth"] == 2]
groups.sort(key=lambda name: components[name][1].center().x)
registers = {driver: [name for name in names if library[components[name][0]][1] == "CORE"]
             for driver, names in sinks.items() if driver and group(driver) in groups}

# wiring of the traced nets, or flight lines where a net has none
wires = collections.defaultdict(list)
for section, line, words in sections(arguments.definition):
    if words[0] == "-" or section not in ("NETS", "SPECIALNETS"):
        net = words[1] if section in ("NETS", "SPECIALNETS") and words[1] in driven else None
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", line)[1:] if net else []:
        points, x, y = [], None, None
        for text_x, text_y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", statement):
            x, y = (x if text_x == "*" else int(text_x)), (y if text_y == "*" else int(text_y))
            points.append(db.Point(x, y))
        if len(points) > 1:
            wires[net].append(points)
flights = [net for net in driven if not wires[net]]
for net in flights:
    start = components[driven[net]][1].center() if driven[net] else pins["clk"]
    wires[net] = [[start, components[instance][1].center()] for instance, _ in terminals[net]
                  if instance in components and instance != driven[net]]
print("%d nets routed, %d drawn as flight lines" % (len(driven) - len(flights), len(flights)))


def level(driver):
    kind = cells[driver]["kind"] if driver else "root"
    if kind.startswith("depth"):
        return 4 if registers.get(driver) else min(cells[driver]["depth"] - 1, 3)
    return {"root": 0, "arm": 0, "tap": 1, "driver": 2, "gate": 3, "fanout": 3}.get(kind, 4)


# drawing, one layer a style and later layers on top
layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None, pattern=0):
    styles.append((len(styles) + 1, fill, fill if frame is None else frame, pattern))
    return top.shapes(layout.layer(len(styles), 0))


palette = [0x4E79A7, 0xF28E2B, 0x59A14F, 0xE15759, 0xB07AA1, 0x76B7B2, 0xEDC948, 0x9C755F, 0xFF9DA7, 0x86BCB6]
layer(0xFFFFFF, 0x000000).insert(die)
layer(0xF7F7F7, 0x9A9A9A).insert(core)
macro_layer = layer(0xE2E2E2, 0x303030)
wire_styles = [(0.9, 0x101010), (0.6, 0x3C3C3C), (0.4, 0x646464), (0.2, 0x8C8C8C), (0.1, 0xD2D2D2)]
wire_layers = {4: layer(wire_styles[4][1])}
hull_layers = [layer(palette[index % len(palette)], None, 9) for index in range(len(groups))]
wire_layers.update({index: layer(wire_styles[index][1]) for index in (3, 2, 1, 0)})
for net, paths in wires.items():
    for points in paths:
        wire_layers[level(driven[net])].insert(db.Path(points, round(wire_styles[level(driven[net])][0] * micron)))
wire_layers[0].insert(db.Box(pins["clk"].x - 0.3 * micron, die.bottom - 2 * micron, pins["clk"].x + 0.3 * micron,
                             die.bottom))


# leaf clusters as the convex hull of their registers
def hull(points):
    points, chain = sorted(set(points)), []
    for sequence in (points, points[::-1]):
        start = len(chain)
        for x, y in sequence:
            while len(chain) >= start + 2 and ((chain[-1][0] - chain[-2][0]) * (y - chain[-2][1]) -
                                               (chain[-1][1] - chain[-2][1]) * (x - chain[-2][0])) <= 0:
                chain.pop()
            chain.append((x, y))
        chain.pop()
    return db.Polygon([db.Point(x, y) for x, y in chain])


for driver, names in registers.items():
    boxes = [components[name][1] for name in names]
    if boxes:
        corners = [(x, y) for box in boxes for x in (box.left, box.right) for y in (box.bottom, box.top)]
        hull_layers[groups.index(group(driver))].insert(hull(corners))


# markers: trunk cells large, the rest small
def marker(shape, size, centre):
    half = size / 2
    outlines = {"square": [(-1, -1), (1, -1), (1, 1), (-1, 1)], "triangle": [(-1, -0.8), (1, -0.8), (0, 1)],
                "diamond": [(0, -1), (1, 0), (0, 1), (-1, 0)]}
    polygon = db.DPolygon([db.DPoint(x * half, y * half) for x, y in outlines.get(shape, [])])
    if shape == "circle":
        polygon = db.DPolygon.ellipse(db.DBox(-half, -half, half, half), 16)
    return polygon.moved(db.DVector(centre.to_dtype(1 / micron))).to_itype(1 / micron)


looks = {
    "root": ("square", 6.0, 0x000000, "root buffer"),
    "arm": ("square", 4.5, 0x505050, "trunk arms"),
    "tap": ("diamond", 7.0, palette[0], "taps, coloured with their leaf clusters"),
    "driver": ("square", 2.8, 0xFFFFFF, "drivers"),
    "gate": ("triangle", 2.6, 0xA01010, "clock gates (ICG)"),
    "fanout": ("circle", 2.6, 0xFFFFFF, "fanout buffers"),
    "SRAM buffer": ("diamond", 3.0, 0x000000, "SRAM pin buffers"),
    "delay": ("diamond", 2.2, 0xFFFFFF, "write-data delay buffers"),
    "leaf": ("square", 1.2, 0x505050, "leaf buffers"),
}
shades = [0x000000, 0x08306B, 0x08519C, 0x2171B5, 0x4292C6, 0x6BAED6, 0x9ECAE1]
for depth in range(1, max([cell["depth"] for cell in cells.values()], default=0) + 1):
    looks["depth %d" % depth] = ("circle", max(4.5 - 0.5 * depth, 1.5), shades[min(depth - 1, len(shades) - 1)],
                                 "other buffers at depth %d" % depth)
order = ["root", "arm", "tap", "driver", "gate", "fanout", "SRAM buffer", "delay"]
order += [kind for kind in looks if kind.startswith("depth")] + ["leaf"]
marker_layers = {kind: layer(looks[kind][2], 0x000000) for kind in order[::-1] if counts[kind] and kind != "tap"}
tap_layers = [layer(palette[index % len(palette)], 0x000000) for index in range(len(groups))]
marker_layers["tap"] = tap_layers[0] if counts["tap"] else None
text_layer = layer(0xFFFFFF)
macro_text_layer = layer(0xE2E2E2)
for name, cell in cells.items():
    shapes = tap_layers[groups.index(name)] if cell["kind"] == "tap" else marker_layers[cell["kind"]]
    shapes.insert(marker(looks[cell["kind"]][0], looks[cell["kind"]][1], components[name][1].center()))

# srams with short names
for name, (master, box) in components.items():
    if library[master][1] == "BLOCK":
        macro_layer.insert(box)
        lane = re.match(r"g_lane\[(\d+)\]\.", name)
        label = ("idx" if ".u_index." in name else "val" if ".u_value." in name else "sram") + (
            lane.group(1) if lane else "")
        size = min(box.width() * 0.45, 4.0 * micron)
        origin = db.Vector(box.center().x + size / 2, box.center().y - len(label) * size * 0.38)
        macro_text_layer.insert(db.Text(label, db.Trans(db.Trans.R90, origin), size, -1))

# legend east of the die
swatch, pitch, text_size = 4.0 * micron, 6.5 * micron, 3.0 * micron
legend_x = die.right + 8.0 * micron
entries = [(kind, looks[kind][3] + " (%d)" % counts[kind]) for kind in order if counts[kind]]
if groups:
    entries.append(("hull", "leaf clusters by tap" if counts["tap"] else "leaf clusters by branch at depth 2"))
wire_labels = ["trunk", "tap nets", "driver nets", "gate and fanout nets", "leaf nets"]
if not counts["tap"]:
    wire_labels = ["port and depth 1 nets", "depth 2 nets", "depth 3 nets", "deeper nets", "nets to registers"]
entries += [(index, label) for index, label in enumerate(wire_labels)] + [("sram", "SRAM (idx index, val value)")]
entries.append((None, "%d sinks, %d to %d stages from the port" % (len(stages), min(stages), max(stages))))
entries += [(None, "%d unrouted nets as flight lines" % len(flights))] if flights else []
for row, (kind, label) in enumerate(entries):
    y = die.top - row * pitch
    box = db.Box(legend_x, y - swatch, legend_x + swatch, y)
    if kind in marker_layers:
        marker_layers[kind].insert(marker(looks[kind][0], min(looks[kind][1], 4.0), box.center()))
    elif kind in wire_layers:
        wire_layers[kind].insert(box.enlarged(0, round(wire_styles[kind][0] * micron - swatch / 2)))
    elif kind in ("hull", "sram"):
        (hull_layers[0] if kind == "hull" else macro_layer).insert(box)
    text_layer.insert(db.Text(label, db.Trans(db.Vector(legend_x + swatch * 1.5, y - swatch * 0.85)), text_size, -1))
legend_width = swatch * 1.5 + max(len(label) for _, label in entries) * text_size * 0.8
title = "%s, clock %s: %d taps, %d drivers, %d gates, %d leaf buffers" % (
    design, clock_net, counts["tap"], counts["driver"], counts["gate"], counts["leaf"])
title_size = text_size * 1.2
text_layer.insert(db.Text(title, db.Trans(db.Vector(die.left, die.top + 4.0 * micron)), title_size, -1))
print("%d leaf clusters in %d groups" % (sum(1 for names in registers.values() if names), len(groups)))

# rendering
view = lay.LayoutView()
view.show_layout(layout, False)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("text-color", "#202020")):
    view.set_config(key, value)
view.max_hier()
for number, fill, frame, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color, properties.frame_color, properties.dither_pattern = fill, frame, pattern
    view.insert_layer(view.end_layers(), properties)
margin = 3.0 * micron
bounds = db.Box(die.left - margin, min(die.bottom - 2 * micron, die.top - len(entries) * pitch) - margin,
                legend_x + legend_width + margin, die.top + 4.0 * micron + title_size + margin)
width_pixels = 1600
height_pixels = round(width_pixels * bounds.height() / bounds.width())

# draw lines and text at 0.4 of a screen pixel's resolution, which makes them thick enough to read
view.save_image_with_options(arguments.picture, width_pixels, height_pixels, 0, 1, 0.4, bounds.to_dtype(layout.dbu),
                             False)
print("wrote %s, %d x %d pixels" % (arguments.picture, width_pixels, height_pixels))
