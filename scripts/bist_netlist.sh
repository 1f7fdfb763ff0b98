#!/usr/bin/env bash
# Memory BIST of the final netlist, the top with six slice netlists, in Verilator
#
#   scripts/bist_netlist.sh OUT TOP_NETLIST SLICE_NETLIST
#
# SRAM_MODEL replaces tb/models/fakeram_256x64.v with other files, and
# BENCH_ARGS adds plusargs to the run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
top_netlist=${2:-$root/build/nassau_ulc/6_final.v}
slice_netlist=${3:-$root/build/ulc_slice/6_final.v}
sram_model=${SRAM_MODEL:-$root/tb/models/fakeram_256x64.v}
bench_args=${BENCH_ARGS:-}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"
out=$(cd "$out" && pwd)

passed=0
failed=0
result() {
  echo "$1 $2: $3"
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}
finish() {
  if [ $((passed + failed)) -eq 0 ]; then
    result FAIL bist_netlist "nothing was checked"
  fi
  if [ "$failed" -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi
  echo "SUMMARY bist_netlist: $verdict, $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

if ! command -v verilator > /dev/null; then
  result FAIL tools "verilator is not on PATH"
  finish
fi
for path in "$top_netlist" "$slice_netlist" $sram_model "$lib_dir"; do
  if [ ! -e "$path" ]; then
    result FAIL inputs "$path is missing"
    finish
  fi
done
for module in nassau_ulc ulc_slice; do
  netlist=$top_netlist
  [ "$module" = ulc_slice ] && netlist=$slice_netlist
  if ! grep -q "^module $module " "$netlist"; then
    result FAIL inputs "$netlist has no module $module"
    finish
  fi
done
slices=$(grep -c '^ *ulc_slice u_slice[0-5] ' "$top_netlist")
if [ "$slices" -ne 6 ]; then
  result FAIL inputs "$top_netlist places $slices slices, 6 expected"
  finish
fi

if ! python3 "$root/scripts/scan_shift/cell_models.py" --lib-dir "$lib_dir" "$out/cell_models.v" > "$out/cell_models.log" 2>&1; then
  result FAIL "cell models" "not written, see $out/cell_models.log"
  finish
fi

# Build
# The slice stays one module for its six copies. Flops switch at their clock
# edge, because Verilator keeps a gated clock in step with its root.
echo '`verilator_config' > "$out/bench.vlt"
echo 'no_inline -module "ulc_slice"' >> "$out/bench.vlt"
rm -rf "$out/obj_dir"
started=$SECONDS
timeout 1800 verilator --binary --timing -j 3 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP \
  --x-assign unique --x-initial unique -DULC_CLOCK_TO_Q= \
  -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/obj_dir" --top-module nassau_ulc_tb -o bench "$out/bench.vlt" \
  "$out/cell_models.v" "$root/scripts/scan_shift/hand_models.v" $sram_model \
  "$top_netlist" "$slice_netlist" "$root/tb/ulc_model.sv" "$root/tb/nassau_ulc_tb.sv" \
  "$root/scripts/bist_netlist/monitors.sv" > "$out/build.log" 2>&1
status=$?
built=$((SECONDS - started))
if [ "$status" -ne 0 ] || [ ! -x "$out/obj_dir/bench" ]; then
  tail -n 20 "$out/build.log"
  result FAIL build "verilator stopped with status $status after $built s, see $out/build.log"
  finish
fi
result PASS build "$(verilator --version | cut -d' ' -f1-2), $built s"

# Run
# Every flop and SRAM word starts at a random value.
log=$out/run.log
started=$SECONDS
timeout 1200 "$out/obj_dir/bench" +test=mbist +period_ns=0.943 +verilator+rand+reset+2 +verilator+seed+1 \
  $bench_args > "$log" 2>&1
status=$?
ran=$((SECONDS - started))
grep -E '^(STUCK|BIST run|BIST_FAIL|ERROR|BENCH|mbist:)' "$log" | head -n 40 | sed 's/^/  /'
if [ "$status" -ne 0 ]; then
  result FAIL run "the bench stopped with status $status after $ran s, see $log"
elif ! grep -q '^mbist: ' "$log"; then
  result FAIL run "the mbist test did not finish, see $log"
else
  result PASS run "$ran s, $(grep '^mbist: ' "$log")"
fi

if grep -q '^BENCH PASS' "$log"; then
  result PASS bench "BENCH PASS"
else
  result FAIL bench "$(grep -m1 '^BENCH FAIL' "$log" || echo "no BENCH PASS line in $log")"
fi

# The test starts two runs, by the pin and by CONTROL
runs=$(grep -c '^BIST run ' "$log")
bad_runs=$(grep '^BIST run ' "$log" | grep -vc 'mbist_fail 0$')
if [ "$runs" -eq 2 ] && [ "$bad_runs" -eq 0 ]; then
  result PASS "BIST runs" "2 runs ended with mbist_fail 0"
else
  result FAIL "BIST runs" "$runs runs ended, $bad_runs with mbist_fail not 0, 2 passing runs expected"
fi

reads=$(grep -c '^BIST_FAIL reads ' "$log")
failing=$(grep '^BIST_FAIL reads ' "$log" | grep -v '^BIST_FAIL reads 0x000$' | sort -u)
if [ "$reads" -ge 2 ] && [ -z "$failing" ]; then
  result PASS BIST_FAIL "read $reads times, 0x000 each time"
elif [ -n "$failing" ]; then
  while read -r line; do
    result FAIL BIST_FAIL "${line#BIST_FAIL }"
  done <<< "$failing"
else
  result FAIL BIST_FAIL "read $reads times, at least once after each run expected"
fi

# Two runs of March C- on two backgrounds write and read every word 20 times
minimum=$((2 * 2 * 5 * 256))
srams=$(sed -n 's/^SRAM nassau_ulc_tb\.dut\.\(u_slice[0-5]\.u_sram[01]\.u_ram\)\.access_count: \([0-9]*\) writes, \([0-9]*\) reads$/\1 \2 \3/p' "$log" | sort -u)
count=$(grep -c . <<< "$srams")
short=$(awk -v minimum=$minimum '$2 < minimum || $3 < minimum { printf " %s (%d writes, %d reads)", $1, $2, $3 }' <<< "$srams")
if [ "$count" -eq 12 ] && [ -z "$short" ]; then
  result PASS SRAMs "all 12 written and read at least $minimum times each"
else
  result FAIL SRAMs "$count of 12 SRAMs seen, under $minimum accesses:${short:- none}"
fi

finish
