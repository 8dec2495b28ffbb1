#!/usr/bin/env bash
# Runs the landing checks in order and keeps going after a failure, so that one run shows every miss.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# signoff exits 1 on FAIL and 2 on ERROR; PARTIAL, the best verdict of a partial run, exits 0
signoff_only() {
  local config=$1
  local out_dir=$2
  shift 2
  signoff run "signoff/$config.toml" --out "$out_dir" -j 4 "$@"
}

# reference model
step model-selftest python3 model/test_model.py
step model-cases python3 model/gen_cases.py --check

# function: lock, design, bench, coverage and mutants
step signoff-function signoff_only sdp "$out/signoff-function" --only lock,design,bench,coverage,mutants
step signoff-function-1g1 signoff_only sdp_1g1 "$out/signoff-function-1g1" --only lock,design

# flow through global placement, which stops on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies
step synthesis make synth
step placement make place

# clock gates: enable duty on the workload (the registers behind each gate from synthesis), and every new gate
# class's enable stuck at 0 and at 1
step clock-gates make check-gates
step clock-gate-mutants make check-gate-mutants

# equivalence of the placed, scan-stitched netlist with the RTL
step equivalence make equivalence EQUIV_NETLIST=build/layout/place.v EQUIV_SCAN=1 EQUIV_DIR=build/ci/equivalence

# constraints and taps on the placed layout, at either grade's period
step signoff-early signoff_only sdp "$out/signoff-early" --early build/layout/place.def
step signoff-early-1g1 signoff_only sdp_1g1 "$out/signoff-early-1g1" --early build/layout/place.def

# floorplan and scan targets on the placed layout, and the check's own failure on a damaged copy
step floorplan-targets make check-floorplan LAYOUT=build/layout/place.def
step floorplan-targets-selftest make check-floorplan-selftest LAYOUT=build/layout/place.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
