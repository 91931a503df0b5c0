#!/usr/bin/env bash
# Assertion cases on the top bench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CASE_BUILD:-build/assertion_cases}
cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# name, source, bench test, assertion that must fire
cases=(
  "assert_shot_hold rtl/common/ibe_shot_sequencer.sv workload hold_shot"
  "assert_bus_hold rtl/common/ibe_top_registers.sv config hold_bus"
  "assert_window_capture rtl/common/ibe_channel_input.sv workload hold_window"
  "assert_tail_candidate rtl/common/ibe_peak_unit.sv workload tail_invalid"
  "assert_bist_bus rtl/common/ibe_bist_controller.sv bist bus_enabled"
)

# Build and run each bad copy with only its test, side by side
run_case() {
  local name=$1 source=$2 test=$3 assertion=$4
  local copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb model "$copy/"
  sed -f "tests/cases/$name.sed" "$source" > "$copy/$source"
  if cmp -s "$source" "$copy/$source"; then
    echo "case $name changed nothing in $source" > "$copy.result"
    return
  fi
  sed -i '/^runs=(/,/^)/{/^runs=(/!{/^)/!d}}' "$copy/tb/run_bench.sh"
  sed -i "s|^runs=(|runs=(\n  \"+test=$test\"|" "$copy/tb/run_bench.sh"
  (cd "$copy" && BENCH_BUILD="$copy/build" BENCH_THREADS=3 bash tb/run_bench.sh > "$copy.log" 2>&1)
  if grep -q "Assertion failed in .*\.$assertion:" "$copy"/build/*.log 2>/dev/null; then
    echo "pass: bad case $name failed in $assertion as it must" > "$copy.result"
  else
    echo "FAIL: bad case $name did not fail in $assertion (see $copy.log)" > "$copy.result"
  fi
}

for entry in "${cases[@]}"; do
  read -r name source test assertion <<< "$entry"
  echo "assertion case: $name on test=$test"
  run_case "$name" "$source" "$test" "$assertion" &
done
wait

failed=0
for entry in "${cases[@]}"; do
  read -r name _ <<< "$entry"
  cat "$build/$name.result"
  grep -q '^pass:' "$build/$name.result" || failed=$((failed + 1))
done
echo "$(( ${#cases[@]} - failed )) of ${#cases[@]} assertion cases failed as they must"
[ "$failed" -eq 0 ]
