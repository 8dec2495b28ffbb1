import os
import re
import sys

import klayout.db as db

# The stream and the abstract agree when the top cell carries the macro's name, its bounding box is the
# macro's SIZE, and every LEF pin rectangle has a pin shape on the same layer, labelled with the pin's name.
# Both come from one layout database of 1 nm, so a corner may move by at most 1 nm.
TOLERANCE = 0.001

lef_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
failures = []


def result(item, ok, text):
    print("%-4s %-8s %s" % ("ok" if ok else "FAIL", item, text))
    if not ok:
        failures.append(item)


def fail_unparsed(number, line):
    sys.exit("FAIL lef      %s line %d not understood: %s" % (lef_path, number, line.strip()))


# abstract: macro name, size, pins and obstructions
def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_units = in_obstruction = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if in_units:
            in_units = keyword != "END"
        elif in_obstruction:
            if keyword == "END":
                in_obstruction = False
            elif keyword not in ("LAYER", "RECT"):
                fail_unparsed(number, line)
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
                         "DIRECTION", "USE", "SHAPE", "PORT"):
            continue
        elif keyword == "UNITS":
            in_units = True
        elif keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            if float(words[1]) != 0 or float(words[2]) != 0:
                sys.exit("FAIL lef      origin %s %s is not 0 0" % (words[1], words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
        elif keyword == "LAYER" and pin is not None:
            layer = words[1]
        elif keyword == "RECT" and pin is not None and layer is not None:
            pins[pin].append((layer, db.DBox(*[float(value) for value in words[1:5]])))
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END":
            if pin is not None and words[1:] == [pin]:
                pin = layer = None
            elif pin is not None and len(words) == 1:
                layer = None
            elif words[1:] not in ([macro], ["LIBRARY"]):
                fail_unparsed(number, line)
        else:
            fail_unparsed(number, line)
    if macro is None or size is None or not pins:
        sys.exit("FAIL lef      %s has no macro, size or pins" % path)
    return macro, size, pins


# the kit's layer map: pin shapes and labels of each metal
def read_layer_map():
    text = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    entries = {(name, kind): value
               for name, kind, value in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+/\d+)'", text)}
    if not entries:
        sys.exit("FAIL map      no pin layers in the kit's layer map")
    return entries


macro, size, pins = read_abstract(lef_path)
layer_map = read_layer_map()

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    sys.exit("FAIL gds      %s cannot be read: %s" % (gds_path, error))

# top cell and outline
tops = [cell.name for cell in layout.top_cells()]
result("name", tops == [macro], "GDS top cells %s, LEF macro %s" % (" ".join(tops), macro))
top = layout.cell(tops[0])
box = top.dbbox()
outline = db.DBox(0, 0, size[0], size[1])
deviation = max(abs(box.left - outline.left), abs(box.bottom - outline.bottom),
                abs(box.right - outline.right), abs(box.top - outline.top))
result("outline", deviation <= TOLERANCE,
       "GDS bounding box %s, LEF SIZE %.3f x %.3f um, largest difference %.4f um"
       % (box, size[0], size[1], deviation))


def layer_index(name, kind):
    key = layer_map.get((name, kind))
    if key is None:
        return None
    number, datatype = [int(value) for value in key.split("/")]
    return layout.find_layer(number, datatype)


# pin shapes and labels of the stream, by LEF layer name
stream_shapes = {}
stream_labels = {}
for name, kind in layer_map:
    index = layer_index(name, kind)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if kind == "PIN" and not shape.is_text():
            stream_shapes.setdefault(name, []).append(shape.dbbox())
        elif kind == "LABEL" and shape.is_text():
            stream_labels.setdefault(name, []).append((shape.text_string, shape.text_dpos))


def corner_difference(first, second):
    return max(abs(first.left - second.left), abs(first.bottom - second.bottom),
               abs(first.right - second.right), abs(first.top - second.top))


# every LEF rectangle has its own stream shape, and each pin a label inside one of its shapes
used = set()
missing_shapes = []
missing_labels = []
largest = 0.0
rectangles = 0
for pin, shapes in sorted(pins.items()):
    labelled = False
    for layer, rectangle in shapes:
        rectangles += 1
        candidates = [(corner_difference(rectangle, found), number)
                      for number, found in enumerate(stream_shapes.get(layer, []))
                      if (layer, number) not in used]
        best = min(candidates, default=None)
        if best is None or best[0] > TOLERANCE:
            missing_shapes.append("%s %s %s" % (pin, layer, rectangle))
            continue
        used.add((layer, best[1]))
        largest = max(largest, best[0])
        grown = rectangle.enlarged(TOLERANCE, TOLERANCE)
        labelled = labelled or any(text == pin and grown.contains(position)
                                   for text, position in stream_labels.get(layer, []))
    if not labelled:
        missing_labels.append(pin)

extra_shapes = ["%s %s" % (layer, found) for layer, boxes in sorted(stream_shapes.items())
                for number, found in enumerate(boxes) if (layer, number) not in used]
extra_labels = sorted({text for labels in stream_labels.values() for text, _ in labels} - set(pins))

result("shapes", not missing_shapes and not extra_shapes,
       "%d LEF pin rectangles of %d pins, %d GDS pin shapes; largest corner difference %.4f um"
       % (rectangles, len(pins), sum(len(boxes) for boxes in stream_shapes.values()), largest))
for text in missing_shapes[:10]:
    print("     LEF rectangle without a GDS pin shape: " + text)
for text in extra_shapes[:10]:
    print("     GDS pin shape without a LEF rectangle: " + text)
result("labels", not missing_labels and not extra_labels,
       "%d pins labelled on their own layer inside their own shape" % (len(pins) - len(missing_labels)))
for pin in missing_labels[:10]:
    print("     LEF pin without a GDS label on its shape: " + pin)
for text in extra_labels[:10]:
    print("     GDS label of no LEF pin: " + text)

# pins by layer, for the record
counts = {}
for pin, shapes in pins.items():
    for layer in sorted({layer for layer, _ in shapes}):
        counts[layer] = counts.get(layer, 0) + 1
print("     pins by layer: " + ", ".join("%s %d" % (layer, count) for layer, count in sorted(counts.items())))

if failures:
    print("VIEWS GDS FAIL: " + " ".join(failures))
    sys.exit(1)
print("VIEWS GDS PASS")
