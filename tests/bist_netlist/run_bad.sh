#!/usr/bin/env bash
# The netlist BIST check must fail, and name the SRAM, when one SRAM has a stuck cell
#
#   tests/bist_netlist/run_bad.sh OUT TOP_NETLIST SLICE_NETLIST
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/checks/bist_netlist_bad}
top_netlist=${2:-$root/build/nassau_ulc/6_final.v}
slice_netlist=${3:-$root/build/ulc_slice/6_final.v}
mkdir -p "$out"

# Bit 41 of word 77 in SRAM 1 of slice 4, which is bit 9 of BIST_FAIL
sram=u_slice4.u_sram1.u_ram
expected="reads 0x200, failing $sram"

# The fault-free model is renamed, so that the stuck-cell wrapper takes its place
sed 's/^module fakeram_256x64 /module fakeram_256x64_cells /' "$root/tb/models/fakeram_256x64.v" > "$out/fakeram_cells.v"
if [ "$(grep -c '^module fakeram_256x64_cells ' "$out/fakeram_cells.v")" -ne 1 ]; then
  echo "FAIL $sram: the SRAM model could not be renamed"
  echo "SUMMARY bist_netlist spoiled: FAIL"
  exit 1
fi

log=$out/check.log
SRAM_MODEL="$out/fakeram_cells.v $root/tests/bist_netlist/stuck_sram.sv" \
  BENCH_ARGS="+stuck_sram=$sram +stuck_address=77 +stuck_bit=41" \
  bash "$root/scripts/bist_netlist.sh" "$out/run" "$top_netlist" "$slice_netlist" > "$log" 2>&1
check=$?

# The fault must stand in exactly one SRAM, the run must finish, and
# BIST_FAIL must name that SRAM alone
stuck=$(grep -c '^STUCK ' "$out/run/run.log" 2>/dev/null)
if [ "$check" -ne 0 ] && [ "${stuck:-0}" -eq 1 ] && grep -q "^STUCK $sram:" "$out/run/run.log" &&
    grep -q '^PASS run: ' "$log" && grep -qx "FAIL BIST_FAIL: $expected" "$log" &&
    [ "$(grep -c '^FAIL BIST_FAIL: ' "$log")" -eq 1 ] && grep -q '^SUMMARY bist_netlist: FAIL' "$log"; then
  echo "PASS $sram: the check failed as it should ($(grep -c '^FAIL' "$log") items, $(grep '^FAIL BIST_FAIL: ' "$log"))"
  echo "SUMMARY bist_netlist spoiled: PASS"
  exit 0
fi
echo "FAIL $sram: the check did not fail with BIST_FAIL $expected (exit $check, ${stuck:-no} faulty SRAMs, see $log)"
echo "SUMMARY bist_netlist spoiled: FAIL"
exit 1
