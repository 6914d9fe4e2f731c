#!/usr/bin/env bash
# runs the landing checks, a line each, and ends with the pass/fail count
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
declare -A pids

step_done() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), last lines of $LOGS/$name.log:"
    tail -n 40 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

start() {
  local name=$1
  shift
  "$@" >"$LOGS/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name=$1
  wait "${pids[$name]}"
  step_done "$name" $?
}

# a sign-off step counts only with a verdict line of its own
verdict() {
  local name=$1
  if grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$LOGS/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name-verdict"
  else
    failed=$((failed + 1))
    echo "FAIL $name-verdict: no sign-off verdict in $LOGS/$name.log"
  fi
}

run() {
  local name=$1
  shift
  "$@" >"$LOGS/$name.log" 2>&1
  step_done "$name" $?
}

run lock signoff lock
run model make model-test PYTHON="$PYTHON"

# bench at both levels beside the flow
start bench_link_partition make bench-link_partition
start bench_sesheke_laf make bench-sesheke_laf

run flow_link_partition make ci-flow
run floorplan_rules_catch make check-floorplan-catch
run scan_xcheck_cases make check-cases
run correlation_cases make correlation-cases
run sta_cases make flat-timing-cases clock-report-cases
run clock_slew_cases make clock-slew-cases
run antenna_cases make antenna-strict-cases
run handoff_cases make handoff-cases
run eco_compare_cases make eco-compare-cases
run mutant_proofs make mutant-proofs
run equivalence make equivalence
run equivalence_catch make equivalence-catch
run early_link_partition make early-link_partition
verdict early_link_partition
run netlist_sesheke_laf make netlist-sesheke_laf
run early_sesheke_laf make early-sesheke_laf
verdict early_sesheke_laf

finish bench_link_partition
verdict bench_link_partition
finish bench_sesheke_laf
verdict bench_sesheke_laf

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
