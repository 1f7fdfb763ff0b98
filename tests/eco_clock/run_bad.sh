#!/usr/bin/env bash
# The clock edits' test must fail on spoiled copies of the edits
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/eco_clock_spoiled}
mkdir -p "$out"
result=0

# Each copy takes back one part of the edits. It must fail in the order named.
spoil() {
  local name=$1 orders=$2 expression=$3
  local copy=$out/$name.tcl
  sed -e "$expression" flow/eco_clock.tcl > "$copy"
  if cmp -s flow/eco_clock.tcl "$copy"; then
    echo "FAIL $name: the spoiling changed nothing"
    result=1
    return
  fi
  if env OUT="$out/$name" ORDERS="$orders" bash tests/eco_clock/run.sh "$copy" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the test passed on the spoiled edits ($out/$name.log)"
    result=1
  else
    echo "failed as it must: $name ($(grep -m 1 -E '^(FAIL|Error)' "$out/$name.log"))"
  fi
}

# Drivers named as the timer names them
spoil timer_names "1 0" 's/^    set name \[\[sta::sta_to_db_inst \[get_cells -of_objects $driver\]\] getName\]$/    set name [get_full_name [get_cells -of_objects $driver]]/'

# No estimate after the edits made outside the resizer
spoil no_estimate "1" 's/^  parasitics_again$/  puts "no estimate"/'

# A spread leaf split before the repairs too
spoil split_first "1" 's/^  if {!$clock_first \&\& $dx + $dy > 60.0/  if {$dx + $dy > 60.0/'

exit $result
