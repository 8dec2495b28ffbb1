import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

# The clock gates of the power recovery: class, file, instance and the generate block that holds it
GATES = [
    ("g_lane[*].u_lane.u_load_gate", "sdp_lane.sv", "u_load_gate", None),
    ("g_lane[*].u_lane.g_element[*].u_entry_gate", "sdp_lane.sv", "u_entry_gate", "g_element"),
    ("g_lane[*].u_lane.u_read_gate", "sdp_lane.sv", "u_read_gate", None),
    ("g_lane[*].u_lane.u_multiplier.u_operand_gate", "sdp_bf16_mul.sv", "u_operand_gate", None),
    ("g_lane[*].u_lane.u_multiplier.u_stage_gate", "sdp_bf16_mul.sv", "u_stage_gate", None),
    ("g_lane[*].u_lane.u_multiplier.u_product_gate", "sdp_bf16_mul.sv", "u_product_gate", None),
    ("g_lane[*].u_lane.g_product[*].u_entry_gate", "sdp_lane.sv", "u_entry_gate", "g_product"),
    ("g_lane[*].u_lane.g_query[*].u_entry_gate", "sdp_lane.sv", "u_entry_gate", "g_query"),
    ("g_lane[*].u_lane.u_index.u_clock_gate", "sdp_sram_index.sv", "u_clock_gate", None),
    ("g_lane[*].u_lane.u_value.u_clock_gate", "sdp_sram_value.sv", "u_clock_gate", None),
    ("u_score_out.g_entry[*].u_meta_gate", "sdp_score_out.sv", "u_meta_gate", "g_entry"),
    ("u_score_out.g_entry[*].u_score_gate", "sdp_score_out.sv", "u_score_gate", "g_entry"),
    ("u_reduce.g_desc[*].u_entry_gate", "sdp_reduce.sv", "u_entry_gate", "g_desc"),
    ("u_reduce.u_start_gate", "sdp_reduce.sv", "u_start_gate", None),
]

# Stuck at 0 keeps the reset term, which every enable ORs in, so the registers still reset.
STUCK = {"0": "rst", "1": "1'b1"}

RUN_SECONDS = 900


# label of the innermost begin around a line, None at module level
def enclosing_block(lines, number):
    depth = 0
    for line in reversed(lines[:number]):
        for token in reversed(re.findall(r"\b(begin|end)\b(?:\s*:\s*(\w+))?", line)):
            if token[0] == "end":
                depth += 1
            elif depth == 0:
                return token[1] or "unnamed"
            else:
                depth -= 1
    return None


def enable_line(lines, instance, block):
    found = [number for number, line in enumerate(lines)
             if re.match(rf"\s*sdp_clock_gate {instance} \($", line) and enclosing_block(lines, number) == block]
    if len(found) != 1:
        return None, f"{instance} in {block or 'no generate block'} found {len(found)} times"
    for number in range(found[0] + 1, found[0] + 4):
        if re.match(r"\s*\.enable\(rst \|\| .*\),$", lines[number]):
            return number, None
    return None, f"{instance}: no enable of the form rst || ... below it"


def make_copy(source, target, gate, stuck):
    group, file_name, instance, block = gate
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copy(path, target / path.name)
    path = target / file_name
    lines = path.read_text().split("\n")
    number, problem = enable_line(lines, instance, block)
    if problem:
        return None, problem
    original = lines[number].strip()
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = f"{indent}.enable({STUCK[stuck]}),"
    path.write_text("\n".join(lines))
    return f"{file_name}:{number + 1}: {original} -> {lines[number].strip()}", None


def bench_runs(design_file, config_file):
    design = json.loads(pathlib.Path(design_file).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = [(design["bench"]["top"], design["bench"]["files"], f"{plusargs} +period_ns={period}")
            for plusargs in design["bench"]["plusargs"]]
    config = tomllib.loads(pathlib.Path(config_file).read_text())
    for bench in config.get("extra_bench", []):
        if bench["top"] == "sdp_depth_tb":
            runs += [(bench["top"], bench["files"], f"{plusargs} +period_ns={period}")
                     for plusargs in bench["plusargs"]]
    return runs


def simulate(arguments, rtl, top, files, plusargs, log):
    listing = log.with_suffix(".f")
    sources = sorted(str(path) for path in rtl.glob("*.sv")) + arguments.models.split() + files
    listing.write_text("\n".join(sources) + "\n")
    command = shlex.split(arguments.simulate.replace("FILES", str(listing)).replace("TOP", top))
    command += shlex.split(plusargs)
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return "hang"
    text = log.read_text(errors="replace")
    if not re.search(r"^test \S+ seed", text, re.M) and not re.search(r"^lanes \d", text, re.M):
        return "no start"
    # as sign-off judges a run: BENCH PASS last, and no BENCH FAIL or error
    lines = [line.strip() for line in text.split("\n") if line.strip()]
    passed = code == 0 and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text and "ERROR" not in text
    return "pass" if passed else "fail"


def name_of(group):
    return group.replace("[*]", "").replace("g_lane.u_lane.", "lane.").replace(".", "-")


def stuck_at_zero(arguments, gate, runs):
    folder = pathlib.Path(arguments.out) / f"{name_of(gate[0])}-0"
    change, problem = make_copy(pathlib.Path(arguments.rtl), folder / "rtl", gate, "0")
    if problem:
        return {"change": None, "verdict": f"NOT MADE ({problem})", "caught": False, "run": None}
    for number, (top, files, plusargs) in enumerate(runs):
        log = folder / f"run{number:02d}.log"
        result = simulate(arguments, folder / "rtl", top, files, plusargs, log)
        name = f"{top} {plusargs}"
        if result == "no start":
            return {"change": change, "verdict": f"NOT RUN ({log} did not start)", "caught": False, "run": None}
        if result in ("fail", "hang"):
            return {"change": change, "verdict": f"caught ({result})", "caught": True, "run": number,
                    "name": name, "log": str(log)}
    return {"change": change, "verdict": "NOT CAUGHT", "caught": False, "run": None}


def stuck_at_one(arguments, gate):
    folder = pathlib.Path(arguments.out) / f"{name_of(gate[0])}-1"
    change, problem = make_copy(pathlib.Path(arguments.rtl), folder / "rtl", gate, "1")
    if problem:
        return {"change": None, "verdict": f"NOT MADE ({problem})", "caught": False}
    return gates_check(arguments, folder, gate[0], change)


def gates_check(arguments, folder, group, change):
    log = folder / "gates.log"
    command = shlex.split(arguments.gates) + [f"GATES_RTL={folder / 'rtl'}", f"GATES_OUT={folder / 'gates'}"]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return {"change": change, "verdict": "NOT RUN (time-out)", "caught": False}
    text = log.read_text(errors="replace")
    bench = "bench passed" if re.search(r"^BENCH PASS", text, re.M) else "bench failed"
    if group is None:
        passed = code == 0 and "GATE ACTIVITY PASS" in text
        return {"change": change, "verdict": "pass" if passed else f"FAIL (see {log})", "caught": not passed}
    over = re.search(rf"class {re.escape(group)}: (\S+) at ([0-9.]+)% over its bound of ([0-9.]+)%", text)
    if code != 0 and over:
        return {"change": change, "verdict": f"caught, {over.group(2)}% over {over.group(3)}% ({bench})",
                "caught": True}
    return {"change": change, "verdict": f"NOT CAUGHT by the bound (exit {code}, {bench})", "caught": False}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulate", required=True, help="a bench run, with FILES and TOP to fill in")
    parser.add_argument("--models", required=True, help="SRAM and cell models")
    parser.add_argument("--gates", required=True, help="the gate activity check, to which GATES_RTL is added")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/sdp_1g1.toml")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = bench_runs(arguments.design, arguments.config)
    started = time.time()

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        zeros = {gate[0]: pool.submit(stuck_at_zero, arguments, gate, runs) for gate in GATES}
        ones = {gate[0]: pool.submit(stuck_at_one, arguments, gate) for gate in GATES}
        zeros = {group: future.result() for group, future in zeros.items()}
        ones = {group: future.result() for group, future in ones.items()}

    # every run that caught a mutant, and the gate check, must pass on the unchanged RTL
    clean = out / "clean"
    if clean.exists():
        shutil.rmtree(clean)
    (clean / "rtl").mkdir(parents=True)
    for path in sorted(pathlib.Path(arguments.rtl).glob("*.sv")):
        shutil.copy(path, clean / "rtl" / path.name)
    used = sorted({result["run"] for result in zeros.values() if result["caught"]})
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baseline = {number: pool.submit(simulate, arguments, clean / "rtl", runs[number][0], runs[number][1],
                                        runs[number][2], clean / f"run{number:02d}.log") for number in used}
        gates = pool.submit(gates_check, arguments, clean, None, None)
        baseline = {number: future.result() for number, future in baseline.items()}
        gates = gates.result()

    status = 0
    print(f"{'class':46} {'stuck at 0: first failing run':44} stuck at 1: check-gates")
    for gate in GATES:
        zero = zeros[gate[0]]
        one = ones[gate[0]]
        if zero["caught"]:
            first = f"{zero['verdict']} by {zero['name']}"
        else:
            first = zero["verdict"]
            status = 1
        if not one["caught"]:
            status = 1
        print(f"{gate[0]:46} {first:44} {one['verdict']}")
    print()
    for gate in GATES:
        for stuck, result in (("0", zeros[gate[0]]), ("1", ones[gate[0]])):
            print(f"stuck at {stuck}: {result['change']}")
    print()
    for number in used:
        name = f"{runs[number][0]} {runs[number][2]}"
        print(f"unchanged RTL, {name}: {baseline[number]}")
        if baseline[number] != "pass":
            status = 1
    print(f"unchanged RTL, check-gates: {gates['verdict']}")
    if gates["caught"]:
        status = 1
    caught = sum(result["caught"] for result in list(zeros.values()) + list(ones.values()))
    print(f"{caught} of {2 * len(GATES)} mutants caught in {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
