import sys

# The top level balances its trees to the port registers' insertion, so each of least, mean and latest stays
# within this much of the reference table's, on clk and on cfg_clk at either corner.
TOLERANCE_PS = 5.0

# Beihai-SDP specification, section SRAM clock windows: ps from the mean of the lane registers
KINDS = {"fakeram_256x64": "index", "fakeram7_256x32": "value"}
WINDOWS = {
    ("slow", "index"): (-14.4, 11.9),
    ("fast", "index"): (-4.4, 10.8),
    ("slow", "value"): (-61.5, -30.4),
    ("fast", "value"): (-32.4, -13.9),
}
CORNERS = ("slow", "fast")
CLOCKS = (("ports", "clk"), ("cfg_ports", "cfg_clk"))


def fail(text):
    sys.exit("CLOCK ARRIVALS FAIL: %s" % text)


def read(path):
    insertion = {}
    srams = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            if fields[0] in dict(CLOCKS) and len(fields) == 6 and fields[1] in CORNERS:
                key = (fields[0], fields[1])
                table = insertion
                value = [float(figure) for figure in fields[3:6]]
                int(fields[2])
            elif fields[0] == "sram" and len(fields) == 8 and fields[1] in CORNERS and fields[3] in KINDS:
                key = (fields[1], fields[2])
                table = srams
                value = (KINDS[fields[3]], float(fields[6]))
            else:
                raise ValueError
        except ValueError:
            fail("line %d of %s is not understood: %r" % (number, path, line))
        if key in table:
            fail("line %d of %s repeats %s" % (number, path, " ".join(key)))
        table[key] = value
    missing = [" ".join((row, corner)) for row, _ in CLOCKS for corner in CORNERS if (row, corner) not in insertion]
    if missing:
        fail("%s has no row %s" % (path, ", ".join(missing)))
    for corner in CORNERS:
        count = sum(1 for other_corner, _ in srams if other_corner == corner)
        if count != 8:
            fail("%s holds %d SRAM rows at the %s corner, not 8" % (path, count, corner))
    return insertion, srams


reference_insertion, _ = read(sys.argv[1])
insertion, srams = read(sys.argv[2])
failures = 0

print("%-6s %-7s %-7s %9s %9s %7s" % ("corner", "clock", "ports", "release", "now", "change"))
for row, clock in CLOCKS:
    for corner in CORNERS:
        for name, reference, value in zip(("least", "mean", "latest"), reference_insertion[(row, corner)],
                                          insertion[(row, corner)]):
            ok = abs(round(value - reference, 1)) <= TOLERANCE_PS
            failures += not ok
            print("%-6s %-7s %-7s %9.1f %9.1f %+7.1f %s" % (corner, clock, name, reference, value,
                                                            value - reference, "ok" if ok else "FAIL"))

print("%-6s %-36s %-6s %15s %8s" % ("corner", "sram", "kind", "window", "offset"))
for (corner, name), (kind, offset) in sorted(srams.items()):
    low, high = WINDOWS[(corner, kind)]
    ok = low <= offset <= high
    failures += not ok
    print("%-6s %-36s %-6s %6.1f to %5.1f %+8.1f %s" % (corner, name, kind, low, high, offset,
                                                       "ok" if ok else "FAIL"))

if failures:
    fail("%d figures outside the reference insertion or the SRAM windows" % failures)
print("CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within %.0f ps of the reference, SRAM clocks in "
      "their windows" % TOLERANCE_PS)
