#!/usr/bin/env bash
# Checks run at every landing
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-6}
# The builds keep the flow's eight threads, so that a landing places exactly
# as a build by hand does and reuses its stages
threads=8
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Function checks at both levels. Mutants join this list from the first
# landing whose bench passes, and coverage from RTL freeze on.
function_checks=lock,design,bench,coverage,mutants

# A step passes on exit status 0. A signoff step must also end on a verdict
# other than FAIL or ERROR, so that a crash after a clean exit is no pass.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local status=0
  local started=$SECONDS
  "$@" >"$log" 2>&1 </dev/null || status=$?
  if [ "$status" -eq 0 ] && [ "$1" = signoff ]; then
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || status=1
  fi
  if [ "$status" -eq 0 ]; then
    echo "PASS $name ($((SECONDS - started)) s)" | tee -a "$out/results"
  else
    echo "FAIL $name (exit $status, $((SECONDS - started)) s, $log)" | tee -a "$out/results"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# The top's synthesis first, so that its checks can run beside the slice's placement
step nassau_ulc-synth make synth LEVEL=nassau_ulc THREADS="$threads"

# Benches, then the top's constraints in every mode, in the background
(
  for level in ulc_slice nassau_ulc; do
    step "$level-function" signoff run "signoff/$level.toml" -j "$jobs" --only "$function_checks" --out "$out/$level-function"
  done
  step nassau_ulc-early signoff run signoff/nassau_ulc.toml -j "$jobs" --early build/nassau_ulc/1_synth.v --out "$out/nassau_ulc-early"
) > "$out/background.txt" 2>&1 &
background=$!

# The slice through global placement with its chains stitched (the top's
# synthesis is up to date by now)
step place make ci-place THREADS="$threads"

# The slice's constraints in every mode, on the globally placed database
step ulc_slice-early signoff run signoff/ulc_slice.toml -j "$jobs" --early build/ulc_slice/3_1_global.odb --out "$out/ulc_slice-early"

# Floorplan and scan targets of the globally placed slice, and the same check on spoiled copies
step ulc_slice-floorplan env LEVEL=ulc_slice ODB=build/ulc_slice/3_1_global.odb \
  openroad -exit -no_init -threads "$jobs" scripts/check_floorplan.tcl
step floorplan-spoiled env OUT="$out/check_floorplan" PLACED=build/ulc_slice/3_1_global.odb bash tests/check_floorplan/run_bad.sh ulc_slice

# The ECO stage's clock edits on a small routed tree with bracketed names, and
# the same test on spoiled copies of the edits
step eco_clock env OUT="$out/eco_clock" bash tests/eco_clock/run.sh
step eco_clock-spoiled env OUT="$out/eco_clock_spoiled" bash tests/eco_clock/run_bad.sh

# The tree stage's small gated trees: a gate whose registers lie far apart
# keeps the builder's tree, and the same test on a copy without that bound
step cts_small_gates env OUT="$out/cts_small_gates" bash tests/cts_small_gates/run.sh
step cts_small_gates-spoiled env OUT="$out/cts_small_gates_spoiled" bash tests/cts_small_gates/run_bad.sh

wait "$background"
cat "$out/background.txt"

passed=$(grep -c '^PASS' "$out/results")
failed=$(grep -c '^FAIL' "$out/results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
