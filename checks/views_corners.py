import csv
import sys

# Each timing model is written in a session of its own, so the fast model must be faster throughout: its
# latest clock-to-output below the slow model's earliest at every output, and its insertion delay below the
# slow one's. A fast model that took the slow corner's delays would hide hold misses at the top.


def read_table(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        sys.exit("VIEWS CORNERS FAIL: %s" % error)
    if not rows:
        sys.exit("VIEWS CORNERS FAIL: %s is empty" % path)
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        sys.exit("VIEWS CORNERS FAIL: %r in %s is not a number" % (text, path))


slow_path, fast_path = sys.argv[1], sys.argv[2]
slow = {(row["group"], row["clock"]): row for row in read_table(slow_path)}
fast = {(row["group"], row["clock"]): row for row in read_table(fast_path)}
if set(slow) != set(fast):
    sys.exit("VIEWS CORNERS FAIL: the tables have different rows: %s" % sorted(set(slow) ^ set(fast)))

failures = []


def compare(name, what, fast_late, slow_bound, bound):
    ok = fast_late < slow_bound
    print("%-4s %-9s %-10s fast latest %6.1f ps, slow %s %6.1f ps"
          % ("ok" if ok else "FAIL", name, what, fast_late, bound.split(" at ")[0], slow_bound)
          + (" (%s)" % bound.split(" at ")[1] if " at " in bound else ""))
    if not ok:
        failures.append(name)


# Each output pin's latest arrival in the fast model lies below its earliest in the slow model. A group can
# hold outputs of very different depth (the register port's acknowledge and read data), so pins are compared
# one by one. Resets are not timed early, so their forced outputs are held to the slow model's latest.
def read_outputs(path):
    rows = read_table(path)
    return {(row["group"], row["pin"]): row for row in rows}


slow_outputs = read_outputs(slow_path[:-len(".tsv")] + "_outputs.tsv")
fast_outputs = read_outputs(fast_path[:-len(".tsv")] + "_outputs.tsv")
if set(slow_outputs) != set(fast_outputs):
    sys.exit("VIEWS CORNERS FAIL: the output tables have different pins: %s"
             % sorted(set(slow_outputs) ^ set(fast_outputs))[:5])
for key in sorted(slow):
    group, clock = key
    if slow[key]["output_early"] == "-":
        compare(group, "outputs", number(fast[key]["output_late"], fast_path),
                number(slow[key]["output_late"], slow_path), "latest")
        continue
    pins = [pin for (pin_group, pin) in slow_outputs if pin_group == group]
    if not pins:
        sys.exit("VIEWS CORNERS FAIL: no output pins of group %s" % group)
    margins = [(number(slow_outputs[(group, pin)]["output_early"], slow_path)
                - number(fast_outputs[(group, pin)]["output_late"], fast_path), pin) for pin in pins]
    margin, pin = min(margins)
    compare(group, "outputs", number(fast_outputs[(group, pin)]["output_late"], fast_path),
            number(slow_outputs[(group, pin)]["output_early"], slow_path), "earliest at %s" % pin)

for clock in sorted({clock for _, clock in slow}):
    key = next(key for key in sorted(slow) if key[1] == clock)
    compare(clock, "insertion", number(fast[key]["insertion_late"], fast_path),
            number(slow[key]["insertion_early"], slow_path), "earliest")

if failures:
    print("VIEWS CORNERS FAIL: " + " ".join(failures))
    sys.exit(1)
print("VIEWS CORNERS PASS")
