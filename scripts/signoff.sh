#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks, on the built final databases
#
# make signoff builds both levels to GDS first. SIGNOFF_ONLY=checks skips the
# two signoff runs, SIGNOFF_ONLY=signoff the own checks. SIGNOFF_LEVELS names
# the levels whose signoff runs are made (both unless set); a level left out
# keeps the run already in its folder, which the later steps read. The own checks read
# only the final databases and netlists, so they run beside the two signoff
# runs (about 37 minutes of the top's 47 in top run 12); the IR steps read the
# signoff runs' voltages and come after them.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
only=${SIGNOFF_ONLY:-all}
levels=${SIGNOFF_LEVELS:-ulc_slice nassau_ulc}
out=build/checks
mkdir -p "$out"
rm -f "$out/results" "$out/results.signoff" "$out/results.checks"

# A step passes on exit status 0. A signoff run passes only on SIGNOFF PASS;
# OPEN is reported as such, with its pending items.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local status=0
  local started=$SECONDS
  "$@" >"$log" 2>&1 </dev/null || status=$?
  local verdict=PASS
  local results=${RESULTS:-$out/results}
  if [ "$1" = signoff ]; then
    verdict=$(tail -n 1 "$log" | grep -Eo '^SIGNOFF [A-Z]+' | cut -d' ' -f2)
    [ -n "$verdict" ] || verdict=FAIL
  elif [ "$status" -ne 0 ]; then
    verdict=FAIL
  fi
  echo "$verdict $name ($((SECONDS - started)) s, $log)" | tee -a "$results"
  [ "$verdict" = PASS ] || tail -n 20 "$log" | sed 's/^/    /'
}

own_checks() {
  local RESULTS=$out/results.checks
  for level in ulc_slice nassau_ulc; do
    step "floorplan-$level" env LEVEL=$level ODB=build/$level/6_final.odb \
      openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
  done
  step floorplan-spoiled env OUT="$out/check_floorplan" PLACED=build/ulc_slice/6_final.odb \
    bash tests/check_floorplan/run_bad.sh ulc_slice

  step scan_shift-ulc_slice python3 scripts/scan_shift.py --level ulc_slice --netlist build/ulc_slice/6_final.v \
    --chains build/ulc_slice/scan_chains.txt --out "$out/scan_shift/ulc_slice"
  step scan_shift-nassau_ulc python3 scripts/scan_shift.py --level nassau_ulc --netlist build/nassau_ulc/6_final.v \
    --chains build/nassau_ulc/scan_chains.txt --slice-netlist build/ulc_slice/6_final.v \
    --slice-chains build/ulc_slice/scan_chains.txt --threads 3 --out "$out/scan_shift/nassau_ulc"
  step scan_shift-spoiled bash tests/scan_shift/run_bad.sh build/ulc_slice/6_final.v build/ulc_slice/scan_chains.txt \
    "$out/scan_shift_bad"

  step reset_x bash scripts/reset_x.sh "$out/reset_x" rtl build/nassau_ulc/6_final.v build/ulc_slice/6_final.v
  step reset_x-spoiled bash tests/reset_x/run_bad.sh "$out/reset_x_bad"

  # Memory BIST of all twelve SRAMs on the final netlists of both levels
  step bist_netlist bash scripts/bist_netlist.sh "$out/bist_netlist" build/nassau_ulc/6_final.v build/ulc_slice/6_final.v
  step bist_netlist-spoiled bash tests/bist_netlist/run_bad.sh "$out/bist_netlist_bad" build/nassau_ulc/6_final.v \
    build/ulc_slice/6_final.v

  step flat_sta python3 scripts/flat_sta.py --top build/nassau_ulc --slice build/ulc_slice --out "$out/flat_sta"
  step flat_sta-spoiled env OUT="$out/flat_sta_spoiled" bash tests/flat_sta/run_bad.sh

  step vt_share python3 scripts/vt_share.py --top build/nassau_ulc/6_final.v --slice build/ulc_slice/6_final.v
  step vt_share-spoiled env OUT="$out/vt_share_spoiled" bash tests/vt_share/run_bad.sh
}

checks_pid=""
if [ "$only" != signoff ]; then
  own_checks > "$out/own_checks.log" 2>&1 &
  checks_pid=$!
fi

RESULTS=$out/results.signoff
# The top's levels check reads the slice's own run, so the slice goes first.
# Run beside it in the release run, the top's levels check found the slice's
# folder emptied ("no run of its own has judged this GDS").
if [ "$only" != checks ]; then
  for level in ulc_slice nassau_ulc; do
    case " $levels " in
      *" $level "*) step "signoff-$level" signoff run "signoff/$level.toml" -j "$jobs" ;;
      *) echo "signoff-$level not run (SIGNOFF_LEVELS=$levels); its folder's run stands" ;;
    esac
  done
fi

# IR maps of both rails under the virus load, drawn from the voltages that
# the sign-off runs wrote. The top's map marks the keep-out.
if [ "$only" != checks ]; then
  keepout=$(printf '%s\n' 'read_db build/nassau_ulc/6_final.odb' \
    'foreach blockage [[ord::get_db_block] getBlockages] { set box [$blockage getBBox]; puts "KEEPOUT [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]" }' \
    | openroad -no_init -exit 2>/dev/null | sed -n 's/^KEEPOUT //p' | head -n 1)
  for level in ulc_slice nassau_ulc; do
    for net in VDD VSS; do
      ground=""
      [ "$net" = VSS ] && ground=--ground
      box=""
      [ "$level" = nassau_ulc ] && [ -n "$keepout" ] && box="--keepout $keepout"
      step "ir_map-$level-$net" python3 scripts/ir_map.py "build/signoff/$level/ir/$net.voltage.csv" \
        "$out/ir_$level-$net.png" --supply 0.7 $ground $box
    done
  done

  # Static drop through the hierarchy at 1.25 times the virus load
  step ir_hier python3 scripts/ir_hier.py --top build/signoff/nassau_ulc --slice build/signoff/ulc_slice \
    --odb build/nassau_ulc/6_final.odb
  step ir_hier-spoiled env OUT="$out/ir_hier_spoiled" bash tests/ir_hier/run_bad.sh
fi

if [ -n "$checks_pid" ]; then
  wait "$checks_pid"
  cat "$out/own_checks.log"
fi
cat "$out/results.signoff" "$out/results.checks" 2>/dev/null > "$out/results"

passed=$(grep -c '^PASS' "$out/results")
total=$(wc -l < "$out/results")
echo "$passed of $total steps passed"
[ "$total" -gt 0 ] && [ "$passed" -eq "$total" ]
