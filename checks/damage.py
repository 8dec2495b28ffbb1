import pathlib
import re
import shutil
import sys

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


def main():
    commands = {"reset": (reset, 2), "slvt": (slvt, 2), "period": (period, 3), "layout": (layout, 2),
                "scan": (scan, 2), "spares": (spares, 3), "sram_gate": (sram_gate, 3)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit("usage: damage.py reset RTL_DIR OUT_DIR | slvt NETLIST OUT | period SDC_DIR OUT_DIR PS | "
                 "layout DEF OUT | scan NETLIST OUT | spares DEF OUT CLUSTER | sram_gate NETLIST OUT SRAM")
    function, _ = commands[sys.argv[1]]
    function(*sys.argv[2:])


if __name__ == "__main__":
    main()
