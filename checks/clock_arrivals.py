import sys

# The top level balances its tree to the port registers' insertion, so each of least, mean and latest stays
# within this much of release 1.2's at either corner. Each SRAM's offset from its lane registers stays in the
# range that release 1.2's SRAMs of its kind took at that corner, widened by the same amount.
TOLERANCE_PS = 5.0


def read(path):
    ports = {}
    srams = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("CLOCK ARRIVALS FAIL: %s" % error)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "ports" and len(fields) == 6:
                ports[fields[1]] = [float(value) for value in fields[3:6]]
            elif fields[0] == "sram" and len(fields) == 8:
                srams[(fields[1], fields[2])] = (fields[3], float(fields[6]))
            else:
                raise ValueError
        except ValueError:
            sys.exit("CLOCK ARRIVALS FAIL: line %d of %s is not understood: %r" % (number, path, line))
    if set(ports) != {"slow", "fast"} or len(srams) != 16:
        sys.exit("CLOCK ARRIVALS FAIL: %s holds %d port rows and %d SRAM rows, not 2 and 16"
                 % (path, len(ports), len(srams)))
    return ports, srams


reference_ports, reference_srams = read(sys.argv[1])
ports, srams = read(sys.argv[2])
failures = 0

print("%-6s %-7s %9s %9s %7s" % ("corner", "ports", "release", "now", "change"))
for corner in ("slow", "fast"):
    for name, reference, value in zip(("least", "mean", "latest"), reference_ports[corner], ports[corner]):
        ok = abs(value - reference) <= TOLERANCE_PS
        failures += not ok
        print("%-6s %-7s %9.1f %9.1f %+7.1f %s" % (corner, name, reference, value, value - reference,
                                                   "ok" if ok else "FAIL"))

print("%-6s %-36s %-16s %15s %8s" % ("corner", "sram", "kind", "release window", "offset"))
for (corner, name), (kind, offset) in sorted(srams.items()):
    if (corner, name) not in reference_srams or reference_srams[(corner, name)][0] != kind:
        sys.exit("CLOCK ARRIVALS FAIL: %s %s is not in the reference" % (corner, name))
    window = [value for (other_corner, _), (other_kind, value) in reference_srams.items()
              if other_corner == corner and other_kind == kind]
    low, high = min(window) - TOLERANCE_PS, max(window) + TOLERANCE_PS
    ok = low <= offset <= high
    failures += not ok
    print("%-6s %-36s %-16s %6.1f to %5.1f %+8.1f %s" % (corner, name, kind, low, high, offset,
                                                       "ok" if ok else "FAIL"))

if failures:
    sys.exit("CLOCK ARRIVALS FAIL: %d figures outside release 1.2's" % failures)
print("CLOCK ARRIVALS PASS: port insertion within %.0f ps of release 1.2's, SRAM clocks in its windows"
      % TOLERANCE_PS)
