import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
lef_folder = os.path.join(platform, "lef")
lefs = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")]
lefs += [os.path.join(lef_folder, name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32")]

# units by instance path, lanes by their generate index
lane_pattern = re.compile(r"^g_lane\[(\d+)\]\.")
unit_patterns = [
    ("list loader", re.compile(r"^u_loader\.")),
    ("dispatcher", re.compile(r"^u_dispatch\.")),
    ("reducer", re.compile(r"^u_reduce\.")),
    ("score output", re.compile(r"^u_score_out\.")),
    ("register file and port", re.compile(r"^u_(regs|cfg_port|cfg_reset)\.")),
]
clock_pattern = re.compile(r"^(clkbuf|clock_|sram_clock_buffer|load_clock_delay)")
spare_pattern = re.compile(r"^spare_(\d+)_")
sram_names = {"u_index": "idx", "u_value": "val"}
pin_units = [
    (re.compile(r"^qry_"), "dispatcher"),
    (re.compile(r"^sc_"), "score output"),
    (re.compile(r"^ld_"), "list loader"),
    (re.compile(r"^cfg_"), "register file and port"),
]

lane_colours = [0x4E79A7, 0x59A14F, 0xB07AA1, 0x76B7B2, 0xA0CBE8, 0x8CD17D]
colours = {
    "list loader": 0xF28E2B,
    "dispatcher": 0xE15759,
    "reducer": 0xEDC948,
    "score output": 0xFF9DA7,
    "register file and port": 0x9C755F,
    "clock tree": 0x7F7F7F,
    "other": 0xBAB0AC,
    "clock, reset and scan": 0x303030,
}

# library: sizes and classes of the masters and sites
masters = {}
sites = {}
for path in lefs:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name, size, usage = words[0], words[1], None, ""
            elif name and words[0] == "CLASS" and kind == "MACRO":
                usage = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                if kind == "MACRO":
                    masters[name] = (size, usage)
                else:
                    sites[name] = size
                name = None

# design: outline, rows, components, pins, supply straps and net connections
design = None
scale = None
die = None
rows = []
components = []
pins = []
straps = []
nets = []
section = None
net = None
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
with open(definition) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(*corners[:4])
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif section == "COMPONENTS":
            if words[0] == "-":
                component = [words[1].replace("\\", ""), words[2], None, None]
                components.append(component)
            placement = re.search(r"\+ (PLACED|FIXED) " + point + r"\s*(\S+)", line)
            if placement:
                component[2] = (int(placement.group(2)), int(placement.group(3)))
                component[3] = placement.group(4)
        elif section == "PINS":
            if words[0] == "-":
                pin = [words[1].replace("\\", ""), None]
                pins.append(pin)
            placement = re.search(r"\+ (PLACED|FIXED) " + point, line)
            if placement:
                pin[1] = (int(placement.group(2)), int(placement.group(3)))
        elif section == "SPECIALNETS":
            stripe = re.search(r"(M\d+) (\d+) \+ SHAPE STRIPE " + point + r"\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
            if stripe and int(stripe.group(2)) > 0:
                x1, y1 = int(stripe.group(3)), int(stripe.group(4))
                x2 = x1 if stripe.group(5) == "*" else int(stripe.group(5))
                y2 = y1 if stripe.group(6) == "*" else int(stripe.group(6))
                straps.append((stripe.group(1), int(stripe.group(2)), x1, y1, x2, y2))
        elif section == "NETS":
            if words[0] == "-":
                net = [[], False]
                nets.append(net)
            if net is None:
                continue
            head = line.split(" + ")[0].split(";")[0]
            net[0] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if "+" in words or ";" in words:
                net[1] = "+ USE CLOCK" in line
                net = None
if design is None or scale is None or die is None or not rows or not components or not nets:
    sys.exit("no design name, units, outline, rows, components or nets in " + definition)
unplaced = [name for name, _, location, _ in components if location is None]
if unplaced:
    sys.exit("%d components without a placement, such as %s" % (len(unplaced), unplaced[0]))
missing = sorted({master for _, master, _, _ in components} - set(masters))
if missing:
    sys.exit("masters without a LEF size: " + " ".join(missing))
micron = scale

# core from the rows
core = db.Box()
for site, x, y, count, step in rows:
    core += db.Box(x, y, x + count * step, y + round(sites[site][1] * micron))

# macros apart, standard cells by their path; physical cells are left out
unit_of = {}
macros = []
cells = {}
spare_clusters = {}
for name, master, location, orientation in components:
    (width, height), usage = masters[master]
    width, height = round(width * micron), round(height * micron)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(location[0], location[1], location[0] + width, location[1] + height)
    if usage.startswith("BLOCK"):
        macros.append((name, box))
        continue
    if usage != "CORE":
        continue
    spare = spare_pattern.match(name)
    if spare:
        spare_clusters[spare.group(1)] = spare_clusters.get(spare.group(1), db.Box()) + box
        continue
    cells[name] = box
    lane = lane_pattern.match(name)
    if lane:
        unit_of[name] = "lane " + lane.group(1)
    elif clock_pattern.match(name):
        unit_of[name] = "clock tree"
    else:
        for unit, pattern in unit_patterns:
            if pattern.match(name):
                unit_of[name] = unit
                break
named = len(unit_of)

# Synthesis flattened the logic, so only registers keep their path. Every other cell takes the unit that
# most of its neighbours on signal nets belong to, round by round. Clock, scan and wide nets are left out
# because they join units.
neighbours = collections.defaultdict(list)
for terminals, clock in nets:
    if clock:
        continue
    members = sorted({instance.replace("\\", "") for instance, port in terminals if port not in ("SI", "SE", "CLK")})
    members = [member for member in members if member in cells]
    if len(members) < 2 or len(members) > 24:
        continue
    for member in members:
        neighbours[member].append(members)
while True:
    found = {}
    for name in cells:
        if name in unit_of:
            continue
        votes = collections.Counter()
        for members in neighbours[name]:
            for member in members:
                if member in unit_of and unit_of[member] != "clock tree":
                    votes[unit_of[member]] += 1
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    if not found:
        break
    unit_of.update(found)
for name in cells:
    unit_of.setdefault(name, "other")
counts = collections.Counter(unit_of.values())
print("%d cells: %d by path, %d by their nets, %d other" % (len(cells), named, len(cells) - named - counts["other"],
                                                           counts["other"]))

lanes = sorted(int(unit.split()[1]) for unit in counts if unit.startswith("lane "))
for lane in lanes:
    colours["lane %d" % lane] = lane_colours[lane % len(lane_colours)]
units = ["lane %d" % lane for lane in lanes] + [unit for unit, _ in unit_patterns]
absent = [unit for unit in units if counts[unit] == 0] + ([] if lanes else ["any lane"])
if absent or not macros:
    sys.exit("no cells of %s, or no macros, in %s" % (", ".join(absent), definition))
units += [unit for unit in ("clock tree", "other") if counts[unit]]
for unit in units:
    print("  %-24s %6d" % (unit, counts[unit]))

# drawing, one layer a class and later layers on top
layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None):
    styles.append((len(styles) + 1, fill, fill if frame is None else frame))
    return top.shapes(layout.layer(len(styles), 0))


die_layer = layer(0xFFFFFF, 0x000000)
core_layer = layer(0xF4F4F4, 0x9A9A9A)
strap_layer = layer(0xDADADA)
macro_layer = layer(0xE2E2E2, 0x303030)
unit_layers = {unit: layer(colours[unit]) for unit in units}
pin_layers = {unit: layer(colours[unit]) for unit in units + ["clock, reset and scan"]}
spare_layer = layer(0x000000)

# The viewer marks each text origin with a dot in the frame colour, so text layers take their background's.
text_layer = layer(0xFFFFFF)
macro_text_layer = layer(0xE2E2E2)

die_layer.insert(die)
core_layer.insert(core)
for layer_name, width, x1, y1, x2, y2 in straps:
    if layer_name in ("M7", "M8", "M9"):
        strap_layer.insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], width))
for name, box in cells.items():
    unit_layers[unit_of[name]].insert(box)

# spare clusters are a few microns wide, so each is drawn as a ring around its cells
ring = round(1.5 * micron)
for box in spare_clusters.values():
    outer = box.enlarged(ring, ring)
    inner = box.enlarged(ring // 2, ring // 2)
    spare_layer.insert(db.Region(outer) - db.Region(inner))
print("%d spare clusters" % len(spare_clusters))

# srams with short names, the lane from the instance path
for name, box in macros:
    macro_layer.insert(box)
    lane = lane_pattern.match(name)
    kind = next((short for part, short in sram_names.items() if "." + part + "." in name), "sram")
    label = kind + (lane.group(1) if lane else "")
    size = min(box.width() * 0.45, 4.0 * micron)
    origin = db.Vector(box.center().x + size / 2, box.center().y - len(label) * size * 0.38)
    macro_text_layer.insert(db.Text(label, db.Trans(db.Trans.R90, origin), size, -1))

# pins as short marks outside the nearest die edge
mark_length = 2.0 * micron
mark_width = 0.3 * micron
for name, location in pins:
    if location is None:
        continue
    unit = next((unit for pattern, unit in pin_units if pattern.match(name)), "clock, reset and scan")
    x, y = location
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > mark_length:
        continue
    if edge == "west":
        mark = db.Box(die.left - mark_length, y - mark_width / 2, die.left, y + mark_width / 2)
    elif edge == "east":
        mark = db.Box(die.right, y - mark_width / 2, die.right + mark_length, y + mark_width / 2)
    elif edge == "south":
        mark = db.Box(x - mark_width / 2, die.bottom - mark_length, x + mark_width / 2, die.bottom)
    else:
        mark = db.Box(x - mark_width / 2, die.top, x + mark_width / 2, die.top + mark_length)
    pin_layers[unit].insert(mark)

# legend east of the die
swatch = 4.0 * micron
pitch = 6.5 * micron
text_size = 3.0 * micron
legend_x = die.right + 8.0 * micron
legend_width = 0


def legend(row, label, shapes=None, swatch_box=None):
    global legend_width
    y = die.top - row * pitch
    if shapes is not None:
        shapes.insert(swatch_box or db.Box(legend_x, y - swatch, legend_x + swatch, y))
    text_x = legend_x + (swatch * 1.5 if shapes is not None else 0)
    text_layer.insert(db.Text(label, db.Trans(db.Vector(text_x, y - swatch * 0.85)), text_size, -1))
    legend_width = max(legend_width, text_x - legend_x + len(label) * text_size * 0.8)


labels = {"other": "buffers of shared nets"}
for row, unit in enumerate(units):
    legend(row, labels.get(unit, unit), unit_layers[unit])
row = len(units) + 0.5
legend(row, "SRAM (idx index, val value)", macro_layer)
legend(row + 1, "power straps, M7 to M9", strap_layer)
pin_swatch = db.Box(legend_x + (swatch - mark_width) / 2, die.top - (row + 2) * pitch - swatch,
                    legend_x + (swatch + mark_width) / 2, die.top - (row + 2) * pitch)
legend(row + 2, "clock, reset and scan pins", pin_layers["clock, reset and scan"], pin_swatch)
legend(row + 3, "other pins in their unit's colour")
if spare_clusters:
    spare_swatch = db.Region(db.Box(legend_x, die.top - (row + 4) * pitch - swatch, legend_x + swatch,
                                    die.top - (row + 4) * pitch))
    spare_swatch -= spare_swatch.sized(-round(0.8 * micron))
    legend(row + 4, "spare clusters (%d)" % len(spare_clusters), spare_layer, spare_swatch)
title = "%s, %d lanes, die %.1f x %.1f um" % (design, len(lanes), die.width() / micron, die.height() / micron)
title_size = text_size * 1.2
text_layer.insert(db.Text(title, db.Trans(db.Vector(die.left, die.top + mark_length + 2.0 * micron)), title_size, -1))

# rendering
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.max_hier()
for number, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
margin = 3.0 * micron
bounds = db.Box(die.left - mark_length - margin, die.bottom - mark_length - margin,
                legend_x + legend_width + margin, die.top + mark_length + 3.0 * micron + title_size + margin)
width_pixels = 1300
height_pixels = round(width_pixels * bounds.height() / bounds.width())

# Lines and text are drawn at 0.4 of a screen pixel's resolution, which makes them thick enough to read.
view.save_image_with_options(picture, width_pixels, height_pixels, 0, 1, 0.4, bounds.to_dtype(layout.dbu), False)
print("wrote %s, %d x %d pixels" % (picture, width_pixels, height_pixels))
