#!/usr/bin/env bash
# The tree stage's small gated trees: a gate with spread sinks keeps its tree
set -u
cd "$(dirname "$0")/../.."

script=${1:-flow/cts_small_gates.tcl}
out=${OUT:-build/cts_small_gates}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
log=$out/run.log
status=0
env SMALL_GATES_SCRIPT="$script" timeout 300 openroad -exit -no_init -threads 1 tests/cts_small_gates/run.tcl >"$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|clock gate|Error)' "$log"
if [ "$status" -ne 0 ] || ! tail -n 1 "$log" | grep -q "^cts_small_gates: passed"; then
  echo "FAIL small gated trees (exit $status, $log)"
  exit 1
fi
