#!/usr/bin/env python3
import argparse
import re
import sys

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def read_def(path):
    """Header lines, and each section as its lines between the count line and its END line."""
    parts = []
    with open(path) as source:
        lines = source.read().split("\n")
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        if not match:
            parts.append(("line", lines[index], None))
            index += 1
            continue
        name = match.group(1)
        end = lines.index("END " + name, index)
        parts.append((name, lines[index + 1:end], lines[index]))
        index = end + 1
    return parts


def section(parts, name):
    found = [body for kind, body, _ in parts if kind == name]
    if len(found) != 1:
        sys.exit("def_splice: %d %s sections" % (len(found), name))
    return found[0]


def entries(body, what):
    """Entries of a section by name, in order, each as its text."""
    result = {}
    current = None
    for line in body:
        match = re.match(r"^    - (\S+)", line)
        if match and current is None:
            current = match.group(1)
            result[current] = []
        if current is None:
            if line.strip():
                sys.exit("def_splice: unparsed line in %s: %s" % (what, line))
            continue
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit("def_splice: entry %s of %s has no end" % (current, what))
    return {name: "\n".join(lines) for name, lines in result.items()}


def split_net(text):
    match = WIRING.search(text)
    if not match:
        return text.rstrip(" ;"), ""
    return text[:match.start()].rstrip(), text[match.start():]


def groups(body):
    """Each group's members as a set, since the writer orders them freely."""
    result = {}
    for name, text in entries(body, "GROUPS").items():
        words = text.replace(";", " ").split()
        result[name] = (frozenset(word for word in words[2:] if not word.startswith("+")),
                        " ".join(word for word in words if word.startswith("+")))
    return result


def listing(names):
    return "%d: %s" % (len(names), " ".join(sorted(names)) if names else "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    parser.add_argument("--supplies-last", help="a copy of the output with the supply pins after the others")
    arguments = parser.parse_args()

    with open(arguments.touched) as source:
        touched = set(source.read().split())
    if not touched:
        sys.exit("def_splice: no touched nets in %s" % arguments.touched)
    start = read_def(arguments.start)
    patched = read_def(arguments.patched)
    routed = read_def(arguments.routed)
    faults = []

    # Outside the nets, vias and groups the patched layout must be the start: cells, pins, supplies, rows
    kept = [part for part in start if part[0] not in ("NETS", "VIAS", "GROUPS")]
    if kept != [part for part in patched if part[0] not in ("NETS", "VIAS", "GROUPS")]:
        faults.append("the patched layout differs from the start outside its nets")
    if section(start, "VIAS") != section(patched, "VIAS"):
        faults.append("the patched layout has other vias than the start")
    if any(kind == "GROUPS" for kind, _, _ in start) and groups(section(start, "GROUPS")) != groups(section(patched, "GROUPS")):
        faults.append("the patched layout has other groups than the start")

    # wiring of the touched nets from the routed layout
    start_nets = entries(section(start, "NETS"), "NETS")
    patched_nets = entries(section(patched, "NETS"), "NETS")
    routed_nets = entries(section(routed, "NETS"), "NETS")
    spliced = {}
    for name, text in patched_nets.items():
        if name not in touched:
            spliced[name] = text
            continue
        if name not in routed_nets:
            faults.append("net %s is not in the routed layout" % name)
            continue
        if split_net(text)[1]:
            faults.append("net %s keeps wiring in the patched layout" % name)
        if split_net(routed_nets[name])[0] != split_net(text)[0]:
            faults.append("net %s has other connections in the routed layout" % name)
        spliced[name] = routed_nets[name]

    # vias that the router defined for the touched nets
    start_vias = entries(section(start, "VIAS"), "VIAS")
    routed_vias = entries(section(routed, "VIAS"), "VIAS")
    wiring = " ".join(split_net(spliced[name])[1] for name in touched if name in spliced)
    new_vias = {}
    for name, text in routed_vias.items():
        if name in start_vias:
            if start_vias[name] != text:
                faults.append("via %s is defined otherwise in the routed layout" % name)
        elif re.search(r"\s%s(\s|$)" % re.escape(name), wiring):
            new_vias[name] = text

    # nets whose wiring or connections differ from the start
    other_wiring = set()
    other_connections = set()
    for name in set(start_nets) | set(spliced):
        if name not in start_nets or name not in spliced:
            other_wiring.add(name)
            other_connections.add(name)
            continue
        before = split_net(start_nets[name])
        after = split_net(spliced[name])
        if before[1] != after[1]:
            other_wiring.add(name)
        if before[0] != after[0]:
            other_connections.add(name)
    if other_wiring != touched:
        faults.append("nets with other wiring than the start are not the touched nets: %s more, %s missing"
                      % (" ".join(sorted(other_wiring - touched)) or "none",
                         " ".join(sorted(touched - other_wiring)) or "none"))
    if not other_connections <= touched:
        faults.append("nets with other connections that were not touched: %s"
                      % " ".join(sorted(other_connections - touched)))

    with open(arguments.report, "w") as report:
        report.write("nets touched: %s\n" % listing(touched))
        report.write("nets with other wiring than the start: %s\n" % listing(other_wiring))
        report.write("nets with other connections than the start: %s\n" % listing(other_connections))
        report.write("nets with the start's wiring: %d of %d\n" % (len(start_nets) - len(other_wiring & set(start_nets)), len(start_nets)))
        report.write("vias added: %s\n" % listing(new_vias))
    if faults:
        for fault in faults:
            print("def_splice: " + fault, file=sys.stderr)
        sys.exit(1)

    # the patched layout with the spliced nets and vias
    def write(path, supplies_last):
        lines = []
        for kind, body, count in patched:
            if kind == "line":
                lines.append(body)
                continue
            if kind == "NETS":
                body = [spliced[name] for name in spliced]
                count = "NETS %d ;" % len(spliced)
            elif kind == "VIAS":
                body = body + [new_vias[name] for name in sorted(new_vias)]
                count = "VIAS %d ;" % (len(start_vias) + len(new_vias))
            elif kind == "PINS" and supplies_last:
                pins = entries(body, "PINS")
                supplies = [name for name, text in pins.items() if "+ SPECIAL" in text.split("\n")[0]]
                body = [text for name, text in pins.items() if name not in supplies] + [pins[name] for name in supplies]
            lines.append(count)
            lines.extend(body)
            lines.append("END " + kind)
        with open(path, "w") as output:
            output.write("\n".join(lines))

    write(arguments.output, False)
    if arguments.supplies_last:
        write(arguments.supplies_last, True)
    print("def_splice: %s written, %d nets spliced, %d of %d nets as in the start"
          % (arguments.output, len(touched & set(spliced)), len(start_nets) - len(other_wiring & set(start_nets)),
             len(start_nets)))


if __name__ == "__main__":
    main()
