import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(SL|L|R))\s+(?:\\\S+|\w+)\s*\(", re.M)
# fill, tap and decap cells hold no logic and are left out
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TARGET = re.compile(r"^set\s+slvt_max_pct\s+([0-9.]+)\s*$", re.M)
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vt_mix.py NETLIST TARGETS")
    with open(sys.argv[2]) as handle:
        target = TARGET.search(handle.read())
    if not target:
        print(f"VT FAIL: no slvt_max_pct in {sys.argv[2]}")
        sys.exit(1)
    limit = float(target.group(1))
    with open(sys.argv[1]) as handle:
        text = handle.read()

    counts = {flavour: 0 for flavour in NAMES}
    left_out = 0
    for master, flavour in CELL.findall(text):
        if PHYSICAL.match(master):
            left_out += 1
        else:
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT FAIL: no standard cells in {sys.argv[1]}")
        sys.exit(1)

    shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    mix = ", ".join(f"{NAMES[flavour]} {shares[flavour]:.1f}% ({counts[flavour]})" for flavour in ("L", "R", "SL"))
    verdict = "PASS" if shares["SL"] <= limit else "FAIL"
    print(f"VT {verdict}: SLVT {shares['SL']:.1f}% of {total} standard cells, limit {limit:g}%; {mix}; "
          f"{left_out} fill, tap and decap cells left out")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
