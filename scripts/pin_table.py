import argparse
import re
import sys

EDGES = ("west", "north", "south", "east")
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
MACRO_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
PIN_BLOCK = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", re.S | re.M)
RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", re.M)

# pins of one bus further apart than this along the edge are listed as separate groups
GROUP_GAP = 2.0
# a bus split into more groups than this is given by its span alone
MOST_GROUPS = 8
GENERATOR = "scripts/pin_table.py"


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = MACRO_SIZE.search(text)
    if not size:
        fail(f"no macro SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    declared = len(re.findall(r"^  PIN ", text, re.M))
    pins = []
    for name, body in PIN_BLOCK.findall(text):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\w+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = RECT.match(line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        if not direction or not use or not shapes or None in {shape[0] for shape in shapes}:
            fail(f"pin {name} without direction, use, layer or shape in {path}")
        pins.append({"name": name, "direction": direction.group(1).lower(), "use": use.group(1),
                     "shapes": shapes})
    if not pins or len(pins) != declared:
        fail(f"read {len(pins)} of {declared} pins in {path}")
    return width, height, pins


# edge of a signal pin and its centre along that edge
def edge_position(pin, width, height):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 1e-6:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < 1e-6:
        return "north", (x0 + x1) / 2
    fail(f"pin {pin['name']} is not on the block's edge")


def groups_of(positions):
    groups = [[positions[0]]]
    for position in positions[1:]:
        if position - groups[-1][-1] > GROUP_GAP:
            groups.append([])
        groups[-1].append(position)
    return groups


def describe(positions, bits):
    names = dict(zip(positions, bits))
    positions = sorted(positions)
    groups = groups_of(positions)
    if len(groups) == 1:
        return span(groups[0])
    if len(groups) > MOST_GROUPS:
        return f"{span(positions)}, {len(groups)} groups"
    return ", ".join(f"{span(group)} ({len(group)})" if len(group) > 1 else f"{span(group)} (bit {names[group[0]]})"
                     for group in groups)


def span(positions):
    if len(positions) == 1:
        return f"{positions[0]:.3f}"
    return f"{positions[0]:.3f} to {positions[-1]:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def signal_table(width, height, pins, run):
    ports = {}
    for pin in pins:
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        edge, position = edge_position(pin, width, height)
        bit = BUS_BIT.match(pin["name"])
        port = bit.group(1) if bit else pin["name"]
        entry = ports.setdefault(port, {"edges": set(), "layers": set(), "directions": set(), "bits": [],
                                        "positions": []})
        entry["edges"].add(edge)
        entry["layers"].update(shape[0] for shape in pin["shapes"])
        entry["directions"].add(pin["direction"])
        entry["bits"].append(int(bit.group(2)) if bit else None)
        entry["positions"].append(position)
    rows = []
    for port, entry in ports.items():
        if len(entry["edges"]) != 1 or len(entry["directions"]) != 1:
            fail(f"port {port} spans edges {sorted(entry['edges'])} or directions {sorted(entry['directions'])}")
        bits = entry["bits"]
        if None in bits:
            name = f"``{port}``"
        else:
            if sorted(bits) != list(range(len(bits))):
                fail(f"bus {port} has gaps in its bits")
            name = f"``{port}[{len(bits) - 1}:0]``"
        edge = entry["edges"].pop()
        rows.append((EDGES.index(edge), min(entry["positions"]),
                     [edge, name, entry["directions"].pop(), str(len(bits)), ", ".join(sorted(entry["layers"])),
                      describe(entry["positions"], bits)]))
    rows.sort(key=lambda row: row[:2])
    shapes = {(shape[0], round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3))
              for pin in pins if pin["use"] in ("SIGNAL", "CLOCK") for shape in pin["shapes"]}
    shape_text = ", ".join(f"{layer} {dx:.3f} x {dy:.3f} um" for layer, dx, dy in sorted(shapes))
    empty = [edge for edge in EDGES if edge not in {row[2][0] for row in rows}]
    empty_text = f" The {' and '.join(empty)} {'edge has' if len(empty) == 1 else 'edges have'} no pins." if empty else ""
    lines = [f".. generated by {GENERATOR} (make doc-tables) from the abstract LEF; do not edit", "",
             f"The abstract is {width:.3f} x {height:.3f} um. Signal pin shapes (width x height): {shape_text}."
             + empty_text,
             "Positions are pin centres in um from the lower-left corner, x on the north and south edges and y",
             "on the west and east edges. Groups more than "
             f"{GROUP_GAP:.0f} um apart are listed apart, with their pin counts.", ""]
    lines += list_table(f"Signal pins, {run}", ["edge", "port", "direction", "pins", "layer", "position (um)"],
                        [row[2] for row in rows])
    return lines


def supply_table(pins, run):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        bottoms = {shape[2] for shape in pin["shapes"]}
        tops = {shape[4] for shape in pin["shapes"]}
        if len(bottoms) != 1 or len(tops) != 1 or len(widths) != 1:
            fail(f"supply pin {pin['name']} has shapes of several widths or heights")
        rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(centres)),
                     f"{widths[0]:.3f}", ", ".join(f"{centre:.2f}" for centre in centres),
                     f"{bottoms.pop():.3f} to {tops.pop():.3f}"])
    if not rows:
        fail("no supply pins")
    lines = [f".. generated by {GENERATOR} (make doc-tables) from the abstract LEF; do not edit", ""]
    lines += list_table(f"Supply pins, {run}", ["net", "use", "layer", "straps", "width (um)", "x centres (um)",
                                                "y (um)"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the layout run and commit that the tables name")
    parser.add_argument("lef")
    parser.add_argument("signal_table")
    parser.add_argument("supply_table")
    arguments = parser.parse_args()
    width, height, pins = read_lef(arguments.lef)
    for path, lines in ((arguments.signal_table, signal_table(width, height, pins, arguments.run)),
                        (arguments.supply_table, supply_table(pins, arguments.run))):
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
