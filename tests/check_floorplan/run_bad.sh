#!/usr/bin/env bash
# The floorplan check must fail on spoiled copies of a placed level and of its settings
set -u
cd "$(dirname "$0")/../.."

level=${1:-ulc_slice}
build=build/$level
placed=${PLACED:-$build/3_place.odb}
out=${OUT:-build/check_floorplan/$level}
mkdir -p "$out"

for file in "$placed" "$build/2_floorplan.odb" "$build/settings.mk"; do
  if [ ! -r "$file" ]; then
    echo "FAIL no $file"
    exit 1
  fi
done

LEVEL=$level ODB=$placed BAD_ODB=$out/bad.odb \
  FLOORPLAN_ODB=$build/2_floorplan.odb BAD_FLOORPLAN_ODB=$out/bad_floorplan.odb \
  openroad -exit -no_init tests/check_floorplan/spoil.tcl >"$out/spoil.log" 2>&1
if [ ! -r "$out/bad.odb" ] || [ ! -r "$out/bad_floorplan.odb" ]; then
  echo "FAIL the spoiled copies were not written, see $out/spoil.log"
  exit 1
fi
grep -E '^(moved|turned|took) ' "$out/spoil.log"

# Settings with one chain short and signals allowed up to M9
sed -e 's/^\(SCAN_CHAINS = .*\) [0-9][0-9]*$/\1/' -e 's/^TOP_LAYER = .*/TOP_LAYER = M9/' \
  "$build/settings.mk" > "$out/bad_settings.mk"
grep -E '^(SCAN_CHAINS|TOP_LAYER) ' "$out/bad_settings.mk"

result=0

# Each spoiled case must fail on the items that it spoils and on nothing
# else, apart from what already fails on the real inputs.
run_check() {
  local name=$1
  shift
  local status=0
  env LEVEL="$level" "$@" openroad -exit -no_init scripts/check_floorplan.tcl >"$out/check_$name.log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL) ' "$out/check_$name.log" | sed "s/^/  $name: /"
  return $status
}

failed_items() {
  sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$out/check_$1.log"
}

run_check real ODB="$placed" FLOORPLAN_ODB="$build/2_floorplan.odb" SETTINGS="$build/settings.mk"
baseline=$(failed_items real)
if ! grep -q '^check_floorplan ' "$out/check_real.log"; then
  echo "FAIL the check did not finish on the real inputs, see $out/check_real.log"
  exit 1
fi

check() {
  local name=$1 spoiled=$2
  shift 2
  if run_check "$name" "$@"; then
    echo "FAIL $name: the check passed"
    result=1
  fi
  local found wanted
  found=$(failed_items "$name" | sort -u | tr '\n' ' ')
  wanted=$(printf '%s\n' $spoiled $baseline | sort -u | tr '\n' ' ')
  if [ "$found" != "$wanted" ]; then
    echo "FAIL $name: failed items '$found', expected '$wanted'"
    result=1
  fi
}

database_items="utilization pin_sides macro_orientation scan_chains routing_layers"
[ "$level" = nassau_ulc ] && database_items="pin_sides macro_orientation scan_chains routing_layers keepout"
check database "$database_items" ODB="$out/bad.odb" FLOORPLAN_ODB="$out/bad_floorplan.odb" SETTINGS="$build/settings.mk"
check settings "scan_chains routing_layers" ODB="$placed" FLOORPLAN_ODB="$build/2_floorplan.odb" SETTINGS="$out/bad_settings.mk"

[ "$result" -eq 0 ] && echo "PASS every spoiled item was caught, and nothing else failed"
exit $result
