import pathlib
import re
import sys
from collections import Counter

# limits of the specification, section Clock structure
CELL_LIMIT = 6
CLOCK_PORT = "clk"

BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
GATE_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(SDFH|DFF)")
SRAM_CELL = re.compile(r"^fakeram")
DELAY_NAME = re.compile(r"^load_clock_delay")
SRAM_BUFFER_NAME = re.compile(r"^sram_clock_buffer")
CELL_PINS = {"buffer": ("A", "Y"), "gate": ("CLK", "GCLK")}
SHOWN = 3

NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(?:\+|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
COMPONENT_HEAD = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s*(?:\+|$)")


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;[ \t]*$", text, re.M)
    end = re.search(rf"^END {name}[ \t]*$", text, re.M)
    if start is None or end is None or end.start() < start.end():
        raise Failure(f"{path}: no {name} section")
    statements = text[start.end():end.start()].split(";")
    if statements[-1].strip():
        raise Failure(f"{path}: {name} ends without ';': '{' '.join(statements[-1].split())[:80]}'")
    statements = statements[:-1]
    if len(statements) != int(start.group(1)):
        raise Failure(f"{path}: {name} declares {start.group(1)} entries but holds {len(statements)}")
    return statements


def read_layout(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    masters = {}
    for statement in section(text, "COMPONENTS", path):
        match = COMPONENT_HEAD.match(statement)
        if match is None:
            raise Failure(f"{path}: cannot parse the component '{' '.join(statement.split())[:80]}'")
        masters[plain(match.group(1))] = match.group(2)
    nets = {}
    net_of = {}
    for statement in section(text, "NETS", path):
        match = NET_HEAD.match(statement)
        if match is None:
            raise Failure(f"{path}: cannot parse the net '{' '.join(statement.split())[:80]}'")
        net = plain(match.group(1))
        nets[net] = [(plain(instance), pin) for instance, pin in CONNECTION.findall(match.group(2))]
        for connection in nets[net]:
            if connection[0] != "PIN" and connection in net_of:
                raise Failure(f"{path}: pin {' '.join(connection)} is on nets {net_of[connection]} and {net}")
            net_of[connection] = net
    return masters, nets, net_of


def kind_of(instance, pin, masters):
    master = masters.get(instance)
    if master is None:
        return None
    if BUFFER_CELL.match(master) and pin == "A":
        return "buffer"
    if GATE_CELL.match(master) and pin == "CLK":
        return "gate"
    if REGISTER_CELL.match(master) and pin == "CLK":
        return "register"
    if SRAM_CELL.match(master) and pin == "clk":
        return "sram"
    return None


def trace(masters, nets, net_of):
    roots = [net for net, connections in nets.items() if ("PIN", CLOCK_PORT) in connections]
    if len(roots) != 1:
        raise Failure(f"{len(roots)} nets connect the {CLOCK_PORT} port")
    cells = {}
    sinks = {}
    others = []
    pending = [(roots[0], None, 0)]
    while pending:
        net, driver, depth = pending.pop()
        if len(nets[net]) < 2:
            others.append(f"{driver or 'the ' + CLOCK_PORT + ' port'} drives no load")
        for instance, pin in nets[net]:
            if (instance, pin) == ("PIN", CLOCK_PORT) and driver is None:
                continue
            if driver is not None and instance == driver and pin == CELL_PINS[cells[driver]["kind"]][1]:
                continue
            kind = kind_of(instance, pin, masters)
            if kind in ("register", "sram"):
                sinks[(instance, pin)] = {"kind": kind, "depth": depth, "driver": driver}
            elif kind in CELL_PINS:
                if instance in cells:
                    others.append(f"{instance} reached twice")
                    continue
                output = net_of.get((instance, CELL_PINS[kind][1]))
                counted = 0 if DELAY_NAME.match(instance) else 1
                cells[instance] = {"kind": kind, "depth": depth + counted, "driver": driver, "output": output}
                if output is None:
                    others.append(f"{instance} ({masters[instance]}) drives no net")
                else:
                    pending.append((output, instance, depth + counted))
            else:
                what = "port" if instance == "PIN" else masters.get(instance, "no such component")
                others.append(f"{instance} {pin} ({what}) on net {net}")
    return cells, sinks, others


def loads_of(cell, cells, nets):
    kind = cells[cell]["kind"]
    return [(instance, pin) for instance, pin in nets[cells[cell]["output"]]
            if (instance, pin) != (cell, CELL_PINS[kind][1])]


def source_port(instance, pin, masters, nets, net_of):
    for _ in range(64):
        net = net_of.get((instance, pin))
        if net is None:
            return None
        ports = [port for name, port in nets[net] if name == "PIN"]
        if ports:
            return ports[0]
        drivers = [(name, port) for name, port in nets[net]
                   if (port == "Y" and BUFFER_CELL.match(masters.get(name, "")))
                   or (port == "GCLK" and GATE_CELL.match(masters.get(name, "")))]
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0][0], "A" if drivers[0][1] == "Y" else "CLK"
    return None


def path_of(cell, cells):
    names = []
    while cell is not None:
        names.append(cell)
        cell = cells[cell]["driver"]
    return " > ".join(reversed(names))


def result(item, ok, text):
    print(f"{'ok' if ok else 'FAIL':<4} {item:<12} {text}")
    return ok


def main():
    if len(sys.argv) != 2:
        print("usage: clock_structure.py LAYOUT/final.def", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        masters, nets, net_of = read_layout(path)
        cells, sinks, others = trace(masters, nets, net_of)
    except Failure as error:
        print(f"Error: clock structure: {error}")
        print(f"CLOCK STRUCTURE FAIL: the layout was not traced ({path})")
        return 1
    failures = []

    # network
    buffers = sum(1 for cell in cells.values() if cell["kind"] == "buffer")
    gates = len(cells) - buffers
    delays = sum(1 for cell in cells if DELAY_NAME.match(cell))
    text = (f"from the {CLOCK_PORT} port: {buffers} buffers ({delays} load_clock_delay*), {gates} gates, "
            f"{len(sinks)} register and SRAM clock pins")
    if others:
        text += "; not allowed: " + "; ".join(others[:SHOWN])
        if len(others) > SHOWN:
            text += f" and {len(others) - SHOWN} more"
    if not result("network", not others, text):
        failures.append("network")

    # sinks
    expected = {(instance, "CLK" if REGISTER_CELL.match(master) else "clk"): master
                for instance, master in masters.items() if REGISTER_CELL.match(master) or SRAM_CELL.match(master)}
    elsewhere = Counter()
    unreached = []
    for (instance, pin), master in sorted(expected.items()):
        if (instance, pin) in sinks:
            continue
        port = source_port(instance, pin, masters, nets, net_of)
        if port is None:
            unreached.append(f"{instance} {pin}")
        else:
            elsewhere[port] += 1
    registers = sum(1 for master in expected.values() if REGISTER_CELL.match(master))
    srams = len(expected) - registers
    reached_registers = sum(1 for sink in sinks.values() if sink["kind"] == "register")
    text = (f"{reached_registers} of {registers} registers and {len(sinks) - reached_registers} of {srams} SRAMs "
            f"reached")
    if elsewhere:
        text += ", " + ", ".join(f"{count} on {port}" for port, count in sorted(elsewhere.items()))
    if unreached:
        text += f", {len(unreached)} on no clock port: " + ", ".join(unreached[:SHOWN])
    if not result("sinks", not unreached and bool(sinks), text):
        failures.append("sinks")

    # depth
    over = sorted((sink["depth"], instance, sink["driver"]) for (instance, _), sink in sinks.items()
                  if sink["depth"] > CELL_LIMIT)
    depths = [sink["depth"] for sink in sinks.values()]
    text = (f"{len(over)} of {len(sinks)} clock pins over {CELL_LIMIT} cells from {CLOCK_PORT}, "
            f"{min(depths, default=0)} to {max(depths, default=0)} (load_clock_delay* not counted)")
    if over:
        depth, instance, driver = over[-1]
        text += f"; deepest {instance} at {depth}: {path_of(driver, cells)}"
    if not result("depth", not over and bool(sinks), text):
        failures.append("depth")
    print("     cells  registers  srams")
    for depth in sorted(set(depths)):
        counts = Counter(sink["kind"] for sink in sinks.values() if sink["depth"] == depth)
        print(f"     {depth:5d}  {counts['register']:9d}  {counts['sram']:5d}")

    # fanout one
    single = {}
    excepted = 0
    for cell, entry in cells.items():
        if entry["kind"] != "buffer" or entry["output"] is None:
            continue
        loads = loads_of(cell, cells, nets)
        if len(loads) == 1 and loads[0][0] in cells and cells[loads[0][0]]["driver"] == cell:
            # a delay buffer may take over all of a leaf's registers, so the leaf's one load is excepted too
            load = loads[0][0]
            if any(pattern.match(name) for pattern in (SRAM_BUFFER_NAME, DELAY_NAME) for name in (cell, load)):
                excepted += 1
            else:
                single[cell] = loads[0][0]
    chains = []
    for cell in single:
        if cells[cell]["driver"] in single:
            continue
        chain = [cell]
        while single[chain[-1]] in single:
            chain.append(single[chain[-1]])
        chains.append(chain)
    chains.sort(key=lambda chain: (-len(chain), chain[0]))
    text = (f"{len(single)} of {buffers} buffers have one clock cell as their only load, {excepted} "
            f"sram_clock_buffer* and load_clock_delay* excepted")
    if single:
        text += "; worst: " + ", ".join(" > ".join(chain) + f" > {single[chain[-1]]}" for chain in chains[:SHOWN])
    if not result("fanout_one", not single, text):
        failures.append("fanout_one")

    if failures:
        print(f"CLOCK STRUCTURE FAIL: {', '.join(failures)} ({path})")
        return 1
    print(f"CLOCK STRUCTURE PASS: network, sinks, depth at most {CELL_LIMIT} and no fanout-one buffer ({path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
