import pathlib
import re
import shutil
import sys

# Damaged copies of the hand-off views for the read-back's self-test. Views that are not damaged are linked.
# Every edit must find its text exactly once, so a copy that is not damaged is never handed on.

VIEWS = ["sdp_top.gds", "sdp_top.lef", "sdp_top_slow.lib", "sdp_top_fast.lib", "sdp_top.v", "sdp_top.spef",
         "sdp_top_func.sdc", "sdp_top_func_1g1.sdc", "sdp_top_shift.sdc"]


def replace_once(text, pattern, replacement, what, flags=0):
    found = len(re.findall(pattern, text, flags))
    if found != 1:
        sys.exit("views damage: %s: found %d times" % (what, found))
    return re.sub(pattern, replacement, text, count=1, flags=flags)


def fresh_copy(source, target, damaged):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in VIEWS:
        if not (source / name).exists():
            sys.exit("views damage: no %s in %s" % (name, source))
        if name not in damaged:
            (target / name).symlink_to(source / name)


source = pathlib.Path(sys.argv[1]).resolve()
target = pathlib.Path(sys.argv[2]).resolve()

# first set: abstract, slow model and parasitics
views = target / "views"
fresh_copy(source, views, ["sdp_top.lef", "sdp_top_slow.lib", "sdp_top.spef"])

text = (source / "sdp_top.lef").read_text()
text = replace_once(text, r"  PIN qry_tlast\n.*?  END qry_tlast\n", "", "pin qry_tlast of the abstract", re.S)
(views / "sdp_top.lef").write_text(text)
print("views damage: %s has no pin qry_tlast" % (views / "sdp_top.lef"))

text = (source / "sdp_top_slow.lib").read_text()
text = replace_once(text,
                    r'(pin\("ld_tvalid"\) \{(?:(?!pin\().)*?)      timing\(\) \{\n        related_pin : "clk";\n'
                    r'        timing_type : hold_rising;\n.*?\n      \}\n',
                    r"\1", "hold arc of ld_tvalid in the slow model", re.S)
(views / "sdp_top_slow.lib").write_text(text)
print("views damage: %s has no hold arc on ld_tvalid" % (views / "sdp_top_slow.lib"))

# the first net with a driver and a load loses its parasitics
lines = (source / "sdp_top.spef").read_text().split("\n")
start = end = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET "):
        start = number
    elif line == "*CAP" and start is not None:
        connections = [entry for entry in lines[start + 2:number] if entry.startswith(("*I ", "*P "))]
        if len(connections) < 2:
            start = None
    elif line == "*END" and start is not None:
        end = number
        break
if end is None:
    sys.exit("views damage: no net with a load in the parasitics")
removed = lines[start].split()[1]
names = dict(line.split(None, 1) for line in lines[:start] if line.startswith("*") and line[1:2].isdigit())
(views / "sdp_top.spef").write_text("\n".join(lines[:start] + lines[end + 1:]))
print("views damage: %s has no parasitics for net %s" % (views / "sdp_top.spef", names.get(removed, removed)))

# second set: a netlist whose first scan flop names a cell that no library has
netlist = target / "netlist"
fresh_copy(source, netlist, ["sdp_top.v"])
text = (source / "sdp_top.v").read_text()
text, count = re.subn(r"^( +)SDFHx1_ASAP7_75t_\w+ ", r"\1SDFHx1_ASAP7_75t_X ", text, count=1, flags=re.M)
if count != 1:
    sys.exit("views damage: no scan flop in the netlist")
(netlist / "sdp_top.v").write_text(text)
print("views damage: %s names the unknown cell SDFHx1_ASAP7_75t_X" % (netlist / "sdp_top.v"))

# third set: constraints of mode func whose core clock is left ideal, so no register arrival can be measured
arrival = target / "arrival"
fresh_copy(source, arrival, ["sdp_top_func.sdc"])
text = (source / "sdp_top_func.sdc").read_text()
text = replace_once(text, r"^set_propagated_clock \[get_clocks \{clk\}\]\n", "", "propagation of clk", re.M)
(arrival / "sdp_top_func.sdc").write_text(text)
print("views damage: %s leaves clk ideal" % (arrival / "sdp_top_func.sdc"))
