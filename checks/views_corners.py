import csv
import sys

# Each timing model is written in a session of its own, so the fast model must be faster throughout: its
# latest clock-to-output below the slow model's earliest in every group, and its insertion delay below the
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
          % ("ok" if ok else "FAIL", name, what, fast_late, bound, slow_bound))
    if not ok:
        failures.append(name)


# resets are not timed early, so their forced outputs are held to the slow model's latest
for key in sorted(slow):
    group, clock = key
    bound = "earliest" if slow[key]["output_early"] != "-" else "latest"
    column = "output_early" if bound == "earliest" else "output_late"
    compare(group, "outputs", number(fast[key]["output_late"], fast_path), number(slow[key][column], slow_path),
            bound)

for clock in sorted({clock for _, clock in slow}):
    key = next(key for key in sorted(slow) if key[1] == clock)
    compare(clock, "insertion", number(fast[key]["insertion_late"], fast_path),
            number(slow[key]["insertion_early"], slow_path), "earliest")

if failures:
    print("VIEWS CORNERS FAIL: " + " ".join(failures))
    sys.exit(1)
print("VIEWS CORNERS PASS")
