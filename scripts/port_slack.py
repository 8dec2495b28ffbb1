"""Worst setup slack of each port bus in a sign-off timing table (timing/MODE/CORNER/sta.tsv).

An input's slack is the worst of the paths that start at it, an output's the worst of the paths that end at
it; paths under a max-delay exception (from a reset port) are left out, as are ports that match no pattern.
"""
import fnmatch
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: port_slack.py STA_TSV PATTERN...")
table, patterns = sys.argv[1], sys.argv[2:]
directions = {}
worst = {}
try:
    lines = open(table).read().splitlines()
except OSError as error:
    sys.exit(f"port_slack: {error}")
for line in lines:
    fields = line.split("\t")
    if fields[0] == "port" and len(fields) >= 3:
        directions[fields[1]] = fields[2]
for line in lines:
    fields = line.split("\t")
    if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
        continue
    if len(fields) != 7:
        sys.exit(f"port_slack: slack row not understood: {line!r}")
    slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
    for port in (startpoint, endpoint):
        if directions.get(port) not in ("input", "output"):
            continue
        if port == startpoint and directions[port] != "input" or port == endpoint and directions[port] != "output":
            continue
        if fields[2] == "setup" and port == endpoint:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            bus = re.sub(r"\[\d+\]$", "", port)
            worst[bus] = min(worst.get(bus, slack), slack)
if not directions:
    sys.exit(f"port_slack: no port rows in {table}")
if not worst:
    sys.exit(f"port_slack: no setup path at a port matching {' '.join(patterns)} in {table}")
for bus in sorted(worst):
    print(f"{bus:12s} {directions.get(bus, directions.get(bus + '[0]'))[:6]:6s} {1000 * worst[bus]:8.1f} ps")
