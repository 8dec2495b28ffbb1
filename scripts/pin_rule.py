"""Place the block's signal pins on the frozen outline by the pin rule (specification, section Pins).

The input is the pin table of releases 1.1 to 1.3 (flow/pins_release_1.3.tcl, on the outline of 2,908 sites
by 415 rows). Every pin keeps its edge, layer, size and order along the edge:

* west and south edges: the pin's distance from the core's lower-left corner along the edge is scaled by
  the ratio of the new core's side to the old one's, and the pin goes to the nearest routing track of its
  layer, at least two tracks after the pin before it;
* north edge (the list load, which has no lane, since every lane writes every word): the pins form one
  group a channel, as in release 1.3, and each group keeps its order and is spread at a pitch of four
  tracks about the middle of its channel in the new outline. The group over lane 0's channel ends with
  ld_tvalid, ld_tready and ld_tlast, the west end of the bus, nearest the dispatcher.

The output is the place_pin list that the floorplan script sources.
"""
import re
import sys

SITE = 0.054
ROW = 0.270
MARGIN_X = 40 * SITE
MARGIN_Y = 8 * ROW
OLD_SITES, OLD_ROWS = 2908, 415
LANES = 4
# index and value SRAM widths (fakeram_256x64, fakeram7_256x32)
SLICE_SRAMS = 16.72 + 8.36
INDEX_WIDTH = 16.72
# routing tracks (the platform's grid): M5 runs north-south, M4 east-west
TRACK = {"M5": (0.012, 0.048), "M4": (0.012, 0.048)}
# least spacing of neighbouring pins, and the load groups' pitch, in tracks
LEAST_TRACKS = 2
LOAD_TRACKS = 4
PIN = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (M\d) -location \{([\d.]+) ([\d.]+)\} "
                 r"-pin_size \{([\d.]+) ([\d.]+)\}$")
EDGE_SLACK = 0.1


def fail(message):
    sys.exit(f"pin_rule: {message}")


def outline(sites, rows):
    core_w, core_h = sites * SITE, rows * ROW
    return core_w, core_h, core_w + 2 * MARGIN_X, core_h + 2 * MARGIN_Y


def channels(core_w):
    """The channel of each lane, from its index SRAM's east edge to its value SRAM's west edge."""
    slice_w = core_w / LANES
    return [(MARGIN_X + lane * slice_w + INDEX_WIDTH, MARGIN_X + (lane + 1) * slice_w - (SLICE_SRAMS - INDEX_WIDTH))
            for lane in range(LANES)]


def snap(value, layer, up=False):
    offset, pitch = TRACK[layer]
    steps = (value - offset) / pitch
    steps = int(-(-steps // 1)) if up else round(steps)
    return offset + steps * pitch


def main():
    if len(sys.argv) != 4:
        fail("usage: pin_rule.py RELEASE_1.3_TABLE FLOORPLAN_TCL OUTPUT_TCL")
    source, floorplan, output = sys.argv[1:]
    text = open(floorplan).read()
    sites = re.search(r"^set frozen_sites (\d+)$", text, re.M)
    rows = re.search(r"^set frozen_rows (\d+)$", text, re.M)
    if not sites or not rows:
        fail(f"no frozen outline in {floorplan}")
    new_sites, new_rows = int(sites.group(1)), int(rows.group(1))
    old_core_w, old_core_h, old_die_w, old_die_h = outline(OLD_SITES, OLD_ROWS)
    core_w, core_h, die_w, die_h = outline(new_sites, new_rows)

    pins = []
    for number, line in enumerate(open(source).read().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = PIN.match(line)
        if not match:
            fail(f"line {number} of {source} is not understood: {line!r}")
        name, layer = match.group(1), match.group(2)
        x, y, width, height = (float(value) for value in match.groups()[2:])
        if y < EDGE_SLACK:
            edge = "south"
        elif y > old_die_h - EDGE_SLACK:
            edge = "north"
        elif x < EDGE_SLACK:
            edge = "west"
        elif x > old_die_w - EDGE_SLACK:
            edge = "east"
        else:
            fail(f"pin {name} at {x} {y} is on no edge of the release 1.3 outline")
        pins.append({"name": name, "layer": layer, "x": x, "y": y, "w": width, "h": height, "edge": edge})
    if len(pins) != 375:
        fail(f"{len(pins)} pins in {source}, not 375")

    placed = []
    # west and south: scaled about the core's lower-left corner, nearest track, order kept
    for edge, axis, scale in (("south", "x", core_w / old_core_w), ("west", "y", core_h / old_core_h)):
        members = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[axis])
        last = None
        for pin in members:
            layer = pin["layer"]
            origin = MARGIN_X if axis == "x" else MARGIN_Y
            along = snap(origin + (pin[axis] - origin) * scale, layer)
            if last is not None and along < last + LEAST_TRACKS * TRACK[layer][1] - 1e-6:
                along = last + LEAST_TRACKS * TRACK[layer][1]
            last = along
            if axis == "x":
                placed.append((pin, along, pin["y"]))
            else:
                placed.append((pin, pin["x"], along))
    if any(pin["edge"] == "east" for pin in pins):
        fail("the release 1.3 table has pins on the east edge, which the rule does not place")

    # north: one group a channel in release 1.3's order, spread about the channel's middle
    old_channels = channels(old_core_w)
    new_channels = channels(core_w)
    groups = [[] for _ in range(LANES)]
    for pin in sorted((pin for pin in pins if pin["edge"] == "north"), key=lambda pin: pin["x"]):
        lane = [index for index, (low, high) in enumerate(old_channels) if low <= pin["x"] <= high]
        if len(lane) != 1:
            fail(f"load pin {pin['name']} at {pin['x']} lies over no channel of release 1.3")
        groups[lane[0]].append(pin)
    if [pin["name"] for pin in groups[0][-3:]] != ["ld_tvalid", "ld_tready", "ld_tlast"]:
        fail("the load bus's control pins are not at the end of lane 0's group")
    for lane, members in enumerate(groups):
        if not members or any(not pin["name"].startswith("ld_") for pin in members):
            fail(f"lane {lane}'s channel holds no load pins or other pins")
        layer = members[0]["layer"]
        pitch = LOAD_TRACKS * TRACK[layer][1]
        low, high = new_channels[lane]
        first = snap((low + high) / 2 - pitch * (len(members) - 1) / 2, layer)
        if first < low or first + pitch * (len(members) - 1) > high:
            fail(f"lane {lane}'s {len(members)} load pins do not fit its channel")
        for index, pin in enumerate(members):
            placed.append((pin, first + index * pitch, die_h - (old_die_h - pin["y"])))

    lines = [f"# generated by scripts/pin_rule.py from {source} for the outline of {new_sites} sites by "
             f"{new_rows} rows (die {die_w:.3f} x {die_h:.3f} um); not edited by hand"]
    for pin, x, y in sorted(placed, key=lambda item: item[0]["name"]):
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{pin['w']:.3f} {pin['h']:.3f}}}")
    if len(lines) - 1 != len(pins):
        fail(f"placed {len(lines) - 1} of {len(pins)} pins")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_rule: {len(pins)} pins on the outline of {new_sites} x {new_rows}, die {die_w:.3f} x {die_h:.3f} um")


main()
