#!/usr/bin/env bash
# The small gated trees' test must fail on a copy without the span bound
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/cts_small_gates_spoiled}
mkdir -p "$out"
copy=$out/no_span.tcl
sed -e 's/^  if {$span > $small_gate_span} {$/  if {0} {/' flow/cts_small_gates.tcl > "$copy"
if cmp -s flow/cts_small_gates.tcl "$copy"; then
  echo "FAIL no_span: the spoiling changed nothing"
  exit 1
fi
if env OUT="$out/no_span" bash tests/cts_small_gates/run.sh "$copy" > "$out/no_span.log" 2>&1; then
  echo "FAIL no_span: the test passed without the span bound ($out/no_span.log)"
  exit 1
fi
echo "failed as it must: no_span ($(grep -m 1 -E '^(FAIL|Error)' "$out/no_span.log"))"
