#!/usr/bin/env bash
# The hierarchical IR check must fail on deep drops in a slice and beside the keep-out, and on cut, garbled or missing voltage files
set -u
cd "$(dirname "$0")/../.."

top=${TOP:-build/signoff/nassau_ulc}
slice=${SLICE:-build/signoff/ulc_slice}
odb=${ODB:-build/nassau_ulc/6_final.odb}
out=${OUT:-build/ir_hier/spoiled}
mkdir -p "$out"
out=$(cd "$out" && pwd)

for file in "$top/report.json" "$slice/report.json" "$odb" "$top"/ir/{VDD,VSS}.voltage.csv "$slice"/ir/{VDD,VSS}.voltage.csv; do
  if [ ! -r "$file" ]; then
    echo "FAIL no $file"
    exit 1
  fi
done
top=$(cd "$top" && pwd)
slice=$(cd "$slice" && pwd)

check() {
  python3 scripts/ir_hier.py --top "$1/top" --slice "$1/slice" --odb "$odb"
}

# A case's inputs link to the sign-off files. Spoiled files replace a link by mv, which never
# writes through it into the sign-off folders.
inputs() {
  local case=$out/$1
  rm -rf "$case"
  for level in top slice; do
    local source=$top
    [ "$level" = slice ] && source=$slice
    mkdir -p "$case/$level/ir"
    ln -s "$source/report.json" "$case/$level/report.json"
    for net in VDD VSS; do
      ln -s "$source/ir/$net.voltage.csv" "$case/$level/ir/$net.voltage.csv"
    done
  done
}

replace() {
  mv "$1.new" "$1"
}

result=0

# Expect a failing exit and every listed line
expect_fail() {
  local name=$1 log=$out/$1.log
  shift
  local lines=()
  while [ "$1" != -- ]; do
    lines+=("$1")
    shift
  done
  shift
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  local missed=0
  for line in "${lines[@]}"; do
    grep -Eq "^$line" "$log" || { echo "    no line '$line'"; missed=1; }
  done
  if [ "$status" -ne 0 ] && [ "$missed" -eq 0 ]; then
    echo "PASS $name: the check fails (exit $status)"
  else
    echo "FAIL $name: the check did not fail as it should (exit $status, $log)"
    result=1
  fi
  grep -E '^(PASS|FAIL)' "$log" | sed 's/^/    /'
}

# Unspoiled inputs, for the pin beside the keep-out
inputs clean
check "$out/clean" >"$out/clean.log" 2>&1
near=$(sed -nE 's/^(PASS|FAIL) VDD near keep-out .* in top \((.*)\)$/\2/p' "$out/clean.log")
echo "unspoiled run: $(tail -n 1 "$out/clean.log"), VDD pin beside the keep-out: ${near:-none}"
if [ -z "$near" ]; then
  echo "FAIL no top pin beside the keep-out in $out/clean.log"
  exit 1
fi

# 20 mV on the slice's first SRAM
inputs deep_drop
file=$out/deep_drop/slice/ir/VDD.voltage.csv
awk -F, -v OFS=, '$1 == "u_sram0.u_ram" { $6 = "0.680000"; found = 1 } { print } END { exit !found }' \
  "$file" > "$file.new" && replace "$file"
expect_fail deep_drop 'FAIL VDD worst .* in u_slice[0-5] \(u_sram0\.u_ram\)' 'PASS VSS worst' -- check "$out/deep_drop"

# 20 mV on the top's pin beside the keep-out
inputs keepout_drop
file=$out/keepout_drop/top/ir/VDD.voltage.csv
awk -F, -v OFS=, -v name="$near" '$1 == name { $6 = "0.680000"; found = 1 } { print } END { exit !found }' \
  "$file" > "$file.new" && replace "$file"
expect_fail keepout_drop "FAIL VDD near keep-out .* in top \\($near\\)" 'PASS VSS near keep-out' -- check "$out/keepout_drop"

# Cut in the middle of a line
inputs truncated
file=$out/truncated/top/ir/VSS.voltage.csv
{ head -n 450000 "$top/ir/VSS.voltage.csv"; sed -n 450001p "$top/ir/VSS.voltage.csv" | head -c 40; } > "$file.new" && replace "$file"
expect_fail truncated 'FAIL ir_hier: inputs: .*VSS\.voltage\.csv: line 450001 has no line end' -- check "$out/truncated"

# Cut at a line end, which parses
inputs cut_at_line
file=$out/cut_at_line/top/ir/VDD.voltage.csv
head -n 450000 "$top/ir/VDD.voltage.csv" > "$file.new" && replace "$file"
expect_fail cut_at_line 'FAIL ir_hier: inputs: top: VDD and VSS voltage files list different pins' -- check "$out/cut_at_line"

# A voltage that is not a number
inputs garbled
file=$out/garbled/slice/ir/VSS.voltage.csv
awk -F, -v OFS=, 'NR == 1000 { $6 = "0.0O1" } { print }' "$slice/ir/VSS.voltage.csv" > "$file.new" && replace "$file"
expect_fail garbled 'FAIL ir_hier: inputs: .*VSS\.voltage\.csv: line 1000 has a field that is not a number' -- check "$out/garbled"

inputs missing
rm "$out/missing/slice/ir/VSS.voltage.csv"
expect_fail missing 'FAIL ir_hier: inputs: .*slice/ir/VSS\.voltage\.csv: no such file' -- check "$out/missing"

echo "ir_hier spoiled inputs: $([ $result -eq 0 ] && echo PASS || echo FAIL)"
exit $result
