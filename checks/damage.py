import pathlib
import re
import shutil
import sys
from collections import Counter

# Deliberately damaged copies of the checks' inputs, each made in the build folder. Every edit must find its
# text exactly once, so a copy that is not damaged is never handed on.


def replace_once(text, pattern, replacement, what, flags=0):
    found = len(re.findall(pattern, text, flags))
    if found != 1:
        sys.exit(f"damage: {what}: found {found} times")
    return re.sub(pattern, replacement, text, count=1, flags=flags)


def copy_folder(source, target, suffix):
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob(f"*{suffix}")):
        shutil.copy(path, target / path.name)


# the score output's valid register loses its reset
def reset(source, target):
    source = pathlib.Path(source)
    target = pathlib.Path(target)
    copy_folder(source, target, ".sv")
    path = target / "sdp_score_out.sv"
    text = replace_once(path.read_text(), r"(if \(rst\) begin\n)\s*out_valid <= 1'b0;\n", r"\1",
                        "the reset of out_valid")
    path.write_text(text)
    print(f"damage: {path} has no reset of out_valid")


# every RVT and LVT cell becomes its SLVT twin
def slvt(source, target):
    text = pathlib.Path(source).read_text()
    text, count = re.subn(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)
    if count == 0:
        sys.exit("damage: no RVT or LVT cell to rename")
    pathlib.Path(target).write_text(text)
    print(f"damage: {target} has {count} cells renamed to SLVT")


# the core clock's period cut in a copy of the constraints
def period(source, target, value):
    source = pathlib.Path(source)
    target = pathlib.Path(target)
    copy_folder(source, target, ".sdc")
    path = target / "func.sdc"
    text = replace_once(path.read_text(), r"^set core_period .*$", f"set core_period {value}", "core_period",
                        re.M)
    path.write_text(text)
    print(f"damage: {path} has a core period of {value} ps")


# a south pin moved to the north edge, one index sram turned back to R0, and one scan flop's SI pin cut
def layout(source, target):
    lines = pathlib.Path(source).read_text().split("\n")
    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    if die is None:
        sys.exit("damage: no DIEAREA")
    top = int(re.findall(r"-?\d+", die)[3])

    moved = flipped = cut = 0
    pin = None
    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and cut == 0 and re.search(r" \( \S+ SI \)", line):
            lines[number] = re.sub(r" \( \S+ SI \)", "", line, count=1)
            cut = 1
        elif line.startswith("    - cfg_ack "):
            pin = number
        elif pin is not None and re.search(r"(PLACED|FIXED) \(", line) and moved == 0:
            shape = re.search(r"LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", lines[number - 1])
            if not shape:
                sys.exit("damage: cfg_ack has no shape ahead of its placement")
            lines[number] = re.sub(r"(PLACED|FIXED) \( (-?\d+) -?\d+ \) N",
                                   lambda match: f"{match.group(1)} ( {match.group(2)} {top - int(shape.group(2))} ) N",
                                   line)
            moved = int(lines[number] != line)
            pin = None
        elif re.match(r"\s+- g_lane\\\[1\\\]\.u_lane\.u_index\.u_macro fakeram_256x64 .* S ;$", line):
            lines[number] = line[:-3] + "N ;"
            flipped += 1
    if moved != 1 or flipped != 1 or cut != 1:
        sys.exit(f"damage: moved {moved} pins, flipped {flipped} srams and cut {cut} scan inputs")
    pathlib.Path(target).write_text("\n".join(lines))
    print(f"damage: {target} has cfg_ack on the north edge, lane 1's index sram at N and one SI pin open")


# one scan flop's SI pin left open
def scan(source, target):
    text = pathlib.Path(source).read_text()
    match = re.search(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(([^;]*?)\.SI\(([^()]*?)\)", text, re.M)
    if not match:
        sys.exit("damage: no scan flop with an SI connection")
    start = match.start(3)
    text = text[:start] + text[match.end(3):]
    pathlib.Path(target).write_text(text)
    print(f"damage: {target} has the SI pin of {match.group(1)} open (was {match.group(3).strip()})")


# one spare cluster taken out, its cells and their connections
def spares(source, target, cluster):
    text = pathlib.Path(source).read_text()
    text, cells = re.subn(rf"^\s*- spare_{cluster}_\S+ \S+ \+ .*;\n", "", text, flags=re.M)
    if cells == 0:
        sys.exit(f"damage: no cell of spare cluster {cluster}")
    text, pins = re.subn(rf"\( spare_{cluster}_\w+ \w+ \)", "", text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not count:
        sys.exit("damage: no COMPONENTS line")
    text = text[:count.start(1)] + str(int(count.group(1)) - cells) + text[count.end(1):]
    pathlib.Path(target).write_text(text)
    print(f"damage: {target} lacks spare cluster {cluster} ({cells} cells, {pins} connections)")


# one sram's clock gate sized down to the smallest, from the netlist's own connections
def sram_gate(source, target, sram):
    text = pathlib.Path(source).read_text()
    instance = re.search(r"^\s*fakeram\w*\s+" + re.escape("\\" + sram) + r"\s+\(([^;]*)\);", text, re.M)
    if not instance:
        sys.exit(f"damage: no sram {sram}")
    clock = re.search(r"\.clk\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance.group(1))
    if not clock:
        sys.exit(f"damage: {sram} has no clk connection")
    net = clock.group(1).strip()
    drivers = list(re.finditer(r"\.(GCLK|Y)\(\s*" + re.escape(net) + r"\s*\)", text))
    if len(drivers) != 1:
        sys.exit(f"damage: the clock net {net} of {sram} has {len(drivers)} drivers")
    start = text.rfind(";", 0, drivers[0].start()) + 1
    statement = re.match(r"\s*(\w+)\s+(\\\S+|\w+)", text[start:])
    master, gate = statement.group(1), statement.group(2)
    # the gate, or the buffer beside the pin that it feeds, goes down to the smallest size
    smallest = {"ICG": "ICGx1_ASAP7_75t_L", "BUF": "BUFx2_ASAP7_75t_R"}.get(master[:3])
    if smallest is None:
        sys.exit(f"damage: the clock of {sram} comes from {master} {gate}, not from a clock gate or its buffer")
    if master == smallest:
        sys.exit(f"damage: the clock driver {gate} of {sram} is already the smallest")
    text = text[:start] + text[start:].replace(master, smallest, 1)
    pathlib.Path(target).write_text(text)
    print(f"damage: {target} has the clock driver {gate.lstrip(chr(92))} of {sram} sized from {master} "
          f"to {smallest}")


# A clock buffer left with one clock-cell load ("fanout"): every other load of a clock_fanout_* buffer moves
# from its output net onto its input net. Three leaf buffers chained ("depth"): the second leaf's input moves
# onto the first's output and the third's onto the second's, the first at the most common depth of the leaves.
def clock_structure(source, target, kind):
    if kind not in ("fanout", "depth"):
        sys.exit(f"damage: clock_structure damage is fanout or depth, not {kind}")
    text = pathlib.Path(source).read_text()
    components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not components or not nets:
        sys.exit("damage: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))

    # connection list of every net, with its place in the text
    connections = {}
    spans = {}
    net_of = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", nets.group(1), re.M):
        connections[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        spans[match.group(1)] = (nets.start(1) + match.start(2), nets.start(1) + match.end(2))
        for connection in connections[match.group(1)]:
            net_of[connection] = match.group(1)

    def clock_cell(instance, pin):
        master = masters.get(instance, "")
        return (pin == "A" and re.match(r"(BUF|INV|HB)", master)) or (pin == "CLK" and master.startswith("ICG"))

    def loads(buffer):
        return [connection for connection in connections[net_of[(buffer, "Y")]] if connection != (buffer, "Y")]

    def cells_above(instance, pin):
        count = 0
        while True:
            drivers = [(name, port) for name, port in connections[net_of[(instance, pin)]] if port in ("Y", "GCLK")]
            if not drivers:
                return count
            instance, pin = drivers[0][0], "A" if drivers[0][1] == "Y" else "CLK"
            count += not instance.startswith("load_clock_delay")

    buffers = [name for name, master in masters.items() if re.match(r"(BUF|INV|HB)", master)
               and (name, "A") in net_of and (name, "Y") in net_of]
    if kind == "fanout":
        for buffer in buffers:
            if not buffer.startswith("clock_fanout_"):
                continue
            kept = [load for load in loads(buffer) if clock_cell(*load)]
            if len(loads(buffer)) >= 2 and kept:
                break
        else:
            sys.exit("damage: no clock_fanout_* buffer with several loads, one of them a clock cell")
        moved = [load for load in loads(buffer) if load != kept[0]]
        moves = [(load, net_of[(buffer, "A")]) for load in moved]
        message = (f"{buffer} keeps {kept[0][0]} alone, {len(moved)} loads moved onto its input net "
                   f"{net_of[(buffer, 'A')]}")
    else:
        leaves = [buffer for buffer in buffers if buffer.startswith("clock_leaf_")
                  and all(masters.get(name, "").startswith(("SDFH", "DFF")) for name, _ in loads(buffer))]
        above = {leaf: cells_above(leaf, "A") for leaf in leaves}
        common = Counter(above.values()).most_common(1)
        first = next((leaf for leaf in leaves if above[leaf] == common[0][0]), None) if common else None

        # the second and third leaves come from nets that keep at least two loads
        movable = [leaf for leaf in leaves if leaf != first and len(connections[net_of[(leaf, "A")]]) >= 4]
        second = movable[0] if movable else None
        third = next((leaf for leaf in movable if net_of[(leaf, "A")] != net_of[(second, "A")]), None)
        if third is None:
            sys.exit(f"damage: {len(leaves)} leaf buffers, too few to chain three")
        moves = [((second, "A"), net_of[(first, "Y")]), ((third, "A"), net_of[(second, "Y")])]
        depth = above[first] + 3
        message = f"{first} > {second} > {third} chained, so registers sit {depth} cells from the port"

    # each moved pin leaves its net's connection list and joins the other's
    removed = {}
    added = {}
    for connection, net in moves:
        removed.setdefault(net_of[connection], []).append(connection)
        added.setdefault(net, []).append(connection)
    for net in sorted(set(removed) | set(added), key=lambda net: -spans[net][0]):
        begin, end = spans[net]
        head = text[begin:end]
        for instance, pin in removed.get(net, []):
            head = replace_once(head, r" \( " + re.escape(instance) + " " + pin + r" \)", "",
                                f"{instance} {pin} on net {net}")
        head += "".join(f" ( {instance} {pin} )" for instance, pin in added.get(net, []))
        text = text[:begin] + head + text[end:]
    pathlib.Path(target).write_text(text)
    print(f"damage: {target} has {message}")


def main():
    commands = {"reset": (reset, 2), "slvt": (slvt, 2), "period": (period, 3), "layout": (layout, 2),
                "scan": (scan, 2), "spares": (spares, 3), "sram_gate": (sram_gate, 3),
                "clock_structure": (clock_structure, 3)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit("usage: damage.py reset RTL_DIR OUT_DIR | slvt NETLIST OUT | period SDC_DIR OUT_DIR PS | "
                 "layout DEF OUT | scan NETLIST OUT | spares DEF OUT CLUSTER | sram_gate NETLIST OUT SRAM | "
                 "clock_structure DEF OUT fanout|depth")
    function, _ = commands[sys.argv[1]]
    function(*sys.argv[2:])


if __name__ == "__main__":
    main()
