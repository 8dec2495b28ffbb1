#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
from collections import defaultdict

TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_CELL = re.compile(r"^(SDF|DFF)")
GATE_CELL = re.compile(r"^ICG")
SRAM_CELL = re.compile(r"^fakeram")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE_NAME = re.compile(r"^(clkbuf_|clock_|sram_clock_buffer|load_clock_delay)")
SPARE_NAME = re.compile(r"^spare_")
UNITS = ["u_dispatch", "u_reduce", "u_score_out", "u_loader", "u_regs", "u_cfg_port"]

# lane sub-units by the instance name below g_lane[i].u_lane, first match wins
LANE_PARTS = [
    ("u_search", r"u_search\."),
    ("u_multiplier", r"u_multiplier\."),
    ("u_adder", r"u_adder(_gate)?\."),
    ("query FIFO", r"(g_query\[|query_(entry|write_pointer|read_pointer|count)\b)"),
    ("product FIFO", r"(g_product\[|product_(entry|write_pointer|read_pointer|count)\b)"),
    ("element FIFO", r"(g_element\[|element_(entry|write_pointer|read_pointer|count)\b)"),
    ("partial FIFO", r"(g_partial\[|partial_(entry|write_pointer|read_pointer|count)\b|part_valid\b)"),
    ("load registers", r"(load_(address|index|value|active)\b|u_load_gate\.)"),
    ("SRAM clock gates", r"u_(index|value)\."),
]


class Failure(Exception):
    pass


def read_instances(path):
    rows = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
        except ValueError:
            raise Failure(f"{path} line {number}: cannot parse '{line}'")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError):
        raise Failure(f"{path}: no figures")
    names = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "period_ns"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: figures missing: {' '.join(missing)}")
    return figures


# The clock group is every clock gate cell and every other cell whose output Y drives a net that the layout
# marks USE CLOCK or that a gate's output drives. On release 1.6 those are the clock structure's buffers, named
# clock_*, the builder's buffers of cfg_clk, named clkbuf_*, and sram_clock_buffer* and load_clock_delay*, which
# drive every net with a register, gate or SRAM clock pin. The tree is also traced
# from each buffer back to its clock port or to the clock gate above it.
def read_clock_tree(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Failure(f"{path}: no NETS section")
    net_driver = {}
    input_net = {}
    for statement in text[start:end].split(";")[:-1]:
        head = statement.split("+ ROUTED")[0]
        if not re.search(r"\+\s*USE\s+CLOCK\b", head) and not re.search(r"\(\s*\S+\s+GCLK\s*\)", head):
            continue
        net = re.search(r"-\s+(\S+)", head)
        if net is None:
            raise Failure(f"{path}: cannot parse the net '{head.strip()[:80]}'")
        net = net.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance = re.sub(r"\\(.)", r"\1", instance)
            if instance == "PIN":
                net_driver[net] = ("port", pin)
            elif pin in ("Y", "GCLK"):
                net_driver[net] = ("cell", instance)
            elif pin in ("A", "CLK"):
                input_net[instance] = net
    if not net_driver:
        raise Failure(f"{path}: no net marked USE CLOCK")
    return net_driver, input_net


def tree_position(instance, net_driver, input_net, gates):
    for _ in range(64):
        driver = net_driver.get(input_net.get(instance))
        if driver is None:
            return "no clock input"
        kind, name = driver
        if kind == "port":
            return f"from the {name} port"
        if name in gates:
            return "below a clock gate"
        instance = name
    return "no clock input"


def group_of(instance, cell, clock_drivers):
    if SPARE_NAME.match(instance):
        return "spare register" if REGISTER_CELL.match(cell) else "spare logic"
    if SRAM_CELL.match(cell):
        return "sram"
    if REGISTER_CELL.match(cell):
        return "register"
    if GATE_CELL.match(cell) or instance in clock_drivers:
        return "clock"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    return "logic"


def unit_of(instance):
    top = instance.split(".")[0]
    if top in UNITS:
        return top, None
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.*)", instance)
    if lane:
        for part, pattern in LANE_PARTS:
            if re.match(pattern, lane.group(2)):
                return f"lane {lane.group(1)}", part
        return f"lane {lane.group(1)}", "other"
    return "other", None


def register_group(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


def table(caption, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if re.fullmatch(r"-?[0-9.]+", str(value)) else str(value).ljust(width)
                 for value, width in zip(row, widths)]
        return "   " + "  ".join(cells).rstrip()

    print(f".. table:: {caption}\n")
    print("   " + rule)
    print(line(header))
    print("   " + rule)
    for row in rows:
        print(line(row))
    print("   " + rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, unit and register group")
    parser.add_argument("folder", help="sign-off output folder, such as build/signoff/s14-1g1")
    parser.add_argument("--period-ns", type=float, help="core clock period that the run was measured at")
    parser.add_argument("--top", type=int, default=0, help="register groups to list (default: all)")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)

    figures = read_figures(folder / "report.json")
    period = figures["period_ns"]
    if arguments.period_ns is not None and abs(arguments.period_ns - period) > 1e-6:
        raise Failure(f"--period-ns {arguments.period_ns} but the run was measured at {period} ns")
    instances = read_instances(folder / "power" / "instances.tsv")
    net_driver, input_net = read_clock_tree(folder / "layout" / "final.def")
    clock_drivers = {name for kind, name in net_driver.values() if kind == "cell"}
    gates = {instance for instance, cell, *_ in instances if GATE_CELL.match(cell)}
    grade = f"{period:.3f} ns ({1.0 / period:.2f} GHz), run folder {arguments.folder.rstrip('/')}"

    # groups
    power = defaultdict(float)
    count = defaultdict(int)
    columns = [0.0, 0.0, 0.0]
    families = defaultdict(lambda: [0, 0.0])
    for instance, cell, internal, switching, leakage, total in instances:
        group = group_of(instance, cell, clock_drivers)
        power[group] += total
        count[group] += 1
        for i, value in enumerate((internal, switching, leakage)):
            columns[i] += value
        if group == "clock":
            if GATE_CELL.match(cell):
                family = ("clock gates (ICG cells)", "")
            else:
                name = TREE_NAME.match(instance)
                family = (name.group(1) + "*" if name else "other drivers of clock nets",
                          tree_position(instance, net_driver, input_net, gates))
            families[family][0] += 1
            families[family][1] += total
        elif TREE_NAME.match(instance):
            raise Failure(f"{instance} ({cell}) is named as a clock tree cell but drives no clock net")

    spares = power["spare register"] + power["spare logic"]
    cells = power["register"] + power["clock"] + power["logic"] + power["physical"] + spares
    assumed = figures["macro_power_mw"] - power["sram"]
    checks = [
        ("internal power", columns[0], figures["internal_power_mw"]),
        ("switching power", columns[1], figures["switching_power_mw"]),
        ("leakage power", columns[2], figures["leakage_power_mw"]),
        ("registers", power["register"] + power["spare register"], figures["sequential_power_mw"]),
        ("clock tree and clock gates", power["clock"], figures["clock_power_mw"]),
        ("combinational logic", power["logic"] + power["physical"] + power["spare logic"],
         figures["combinational_power_mw"]),
        ("standard cells", cells, figures["power_mw"] - figures["macro_power_mw"]),
        ("total", cells + power["sram"] + assumed, figures["power_mw"]),
    ]
    failed = [f"{name} {mine:.4f} mW against the report's {theirs:.4f} mW" for name, mine, theirs in checks
              if abs(mine - theirs) > TOLERANCE_MW]
    if assumed < -TOLERANCE_MW:
        failed.append(f"SRAMs' Liberty power {power['sram']:.4f} mW above macro_power_mw")
    if failed:
        raise Failure("groups do not add up to the report: " + "; ".join(failed))

    rows = [
        ["registers (SDF*, DFF* cells)", count["register"], f"{power['register']:.3f}",
         f"sequential_power_mw {figures['sequential_power_mw']:.3f}"],
        ["clock tree and clock gates", count["clock"], f"{power['clock']:.3f}",
         f"clock_power_mw {figures['clock_power_mw']:.3f}"],
        ["combinational logic", count["logic"], f"{power['logic']:.3f}",
         f"combinational_power_mw {figures['combinational_power_mw']:.3f}"],
        ["fillers and tap cells", count["physical"], f"{power['physical']:.3f}", ""],
        ["spare cells (spare_*)", count["spare register"] + count["spare logic"], f"{spares:.3f}",
         "flops in sequential, the rest in combinational"],
        ["standard cells", count["register"] + count["clock"] + count["logic"] + count["physical"]
         + count["spare register"] + count["spare logic"], f"{cells:.3f}", "power_mw - macro_power_mw"],
        ["SRAMs, Liberty power", count["sram"], f"{power['sram']:.3f}", ""],
        ["SRAMs, assumed power", "", f"{assumed:.3f}", "macro_power_mw less Liberty power"],
        ["total", "", f"{cells + power['sram'] + assumed:.3f}", f"power_mw {figures['power_mw']:.3f}"],
    ]
    table(f"Power by group at {grade}", ["group", "instances", "mW", "report's figure"], rows)

    rows = [[family, position, number, f"{mw:.3f}"]
            for (family, position), (number, mw) in sorted(families.items(), key=lambda item: -item[1][1])]
    table(f"Clock tree and clock gates by cell family at {grade}", ["family", "place in the tree", "instances", "mW"],
          rows)

    # units
    by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0])
    by_part = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for instance, cell, _, _, _, total in instances:
        group = group_of(instance, cell, clock_drivers)
        if group == "register":
            column = 0
        elif GATE_CELL.match(cell):
            column = 2
        else:
            continue
        unit, part = unit_of(instance)
        for entry in [by_unit[unit], by_unit["total"]] + ([by_part[part], by_part["lanes"]] if part else []):
            entry[column] += 1
            entry[column + 1] += total

    def unit_row(name, entry):
        per_register = f"{1e3 * entry[1] / entry[0]:.2f}" if entry[0] else ""
        return [name, entry[0], f"{entry[1]:.3f}", per_register, entry[2], f"{entry[3]:.3f}"]

    header = ["unit", "registers", "mW", "uW a register", "clock gates", "mW"]
    lanes = sorted((unit for unit in by_unit if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
    order = UNITS + lanes + ["other", "total"]
    table(f"Registers and clock gates by unit at {grade}", header,
          [unit_row(unit, by_unit[unit]) for unit in order])
    order = [part for part, _ in LANE_PARTS] + ["other", "lanes"]
    table(f"Registers and clock gates by lane sub-unit, all lanes together, at {grade}", ["sub-unit"] + header[1:],
          [unit_row(part, by_part[part]) for part in order])

    # register groups
    groups = defaultdict(lambda: [0, 0.0])
    for instance, cell, _, _, _, total in instances:
        if REGISTER_CELL.match(cell) and not SPARE_NAME.match(instance):
            groups[register_group(instance)][0] += 1
            groups[register_group(instance)][1] += total
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    shown = ranked[:arguments.top] if arguments.top > 0 else ranked
    rows = [[f"``{name}``", number, f"{mw:.3f}", f"{1e3 * mw / number:.2f}"] for name, (number, mw) in shown]
    if len(shown) < len(ranked):
        rest = ranked[len(shown):]
        rows.append([f"{len(rest)} other groups", sum(entry[0] for _, entry in rest),
                     f"{sum(entry[1] for _, entry in rest):.3f}", ""])
    rows.append(["all registers", count["register"], f"{power['register']:.3f}",
                 f"{1e3 * power['register'] / count['register']:.2f}"])
    table(f"Register groups by power at {grade}, lane, entry and bit indices folded",
          ["register group", "registers", "mW", "uW a register"], rows)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power_groups: ERROR {error}", file=sys.stderr)
        sys.exit(1)
