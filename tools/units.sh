#!/usr/bin/env bash
# Unit testbenches in poppy, then their bad cases
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD:-build/unit}
threads=${UNIT_THREADS:-2}
cd "$root"
mkdir -p "$build/cases"

benches=(ibe_correlator_tb ibe_peak_unit_tb ibe_pass_control_tb ibe_echo_merger_tb)

# Bad cases: the sed script, the RTL file it alters and the bench that must fail
cases=(
  "unit_merger_early_count rtl/common/ibe_echo_merger.sv ibe_echo_merger_tb"
  "unit_pass_control_early_free rtl/common/ibe_pass_control.sv ibe_pass_control_tb"
)

# Run one bench, with any replaced RTL files given ahead of the libraries
simulate() {
  local bench=$1
  local log=$2
  shift 2
  poppy sim "$@" -f tb/unit/files.f "tb/unit/$bench.sv" --top "$bench" \
    --threads "$threads" --build-threads "$threads" > "$log" 2>&1
}

passed=0
failed=0
for bench in "${benches[@]}"; do
  log="$build/$bench.log"
  echo "unit: $bench, log $log"
  simulate "$bench" "$log"
  status=$?
  grep -E '^case ' "$log" | sed 's/^/    /'
  if [ $status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$' "$log"; then
    passed=$((passed + 1))
    echo "unit: $bench PASS ($(grep -E '^[0-9]+ passed' "$log"))"
  else
    failed=$((failed + 1))
    echo "unit: $bench FAIL (exit $status)"
  fi
done

for case in "${cases[@]}"; do
  read -r name source bench <<< "$case"
  copy="$build/cases/$name/$(basename "$source")"
  log="$build/cases/$name.log"
  mkdir -p "$(dirname "$copy")"
  sed -f "tests/cases/$name.sed" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    failed=$((failed + 1))
    echo "unit: bad case $name changed nothing in $source"
    continue
  fi
  echo "unit: bad case $name on $bench, log $log"
  simulate "$bench" "$log" "$copy"
  status=$?
  if [ $status -ne 0 ] && grep -q 'FAIL' "$log"; then
    passed=$((passed + 1))
    echo "unit: bad case $name failed as it must ($(grep -c '^  \[cycle' "$log") errors)"
  else
    failed=$((failed + 1))
    echo "unit: bad case $name was not caught (exit $status)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
