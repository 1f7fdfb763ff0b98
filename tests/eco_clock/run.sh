#!/usr/bin/env bash
# The ECO stage's clock edits on bracketed names, in the top's order and in the slice's
set -u
cd "$(dirname "$0")/../.."

script=${1:-flow/eco_clock.tcl}
out=${OUT:-build/eco_clock}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

result=0
for clock_first in ${ORDERS:-1 0}; do
  band=""
  [ "$clock_first" = 1 ] && band=0.01
  log=$out/clock_first_$clock_first.log
  status=0
  # A hung run fails after ten minutes
  env OUT="$out/clock_first_$clock_first" ECO_CLOCK_SCRIPT="$script" ECO_CLOCK_FIRST=$clock_first \
    ECO_GROUP_BAND=$band ECO_CLOCK_SLEW=0 \
    timeout 600 openroad -exit -no_init -threads 4 tests/eco_clock/run.tcl >"$log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL|ECO:|Error)' "$log"
  if [ "$status" -ne 0 ] || ! tail -n 1 "$log" | grep -q "^eco_clock: clock_first $clock_first passed"; then
    echo "FAIL clock edits with ECO_CLOCK_FIRST = $clock_first (exit $status, $log)"
    result=1
  fi
done
exit $result
