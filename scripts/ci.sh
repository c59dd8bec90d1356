#!/bin/bash
# Runs the checks that every landing must pass and prints one line per step.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  local name=$1
  local ok=$2
  local detail=$3
  if [ "$ok" = yes ]; then
    passed=$((passed + 1))
    echo "PASS $name $detail"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name $detail"
    tail -40 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    record "$name" yes "($((SECONDS - start)) s)"
  else
    record "$name" no "($((SECONDS - start)) s)"
  fi
}

# A signoff run passes only with exit 0 and the expected verdict as its last verdict line.
judge_signoff() {
  local name=$1
  local expected=$2
  local status=$3
  local seconds=$4
  local last
  last=$(grep -E '^SIGNOFF ' "build/ci/$name.log" | tail -1)
  if [ "$status" -eq 0 ] && [[ "$last" == "$expected "* ]]; then
    record "$name" yes "$last ($seconds s)"
  else
    record "$name" no "${last:-no verdict} ($seconds s)"
  fi
}

signoff_step() {
  local name=$1
  local expected=$2
  shift 2
  local start=$SECONDS
  signoff run "$@" >"build/ci/$name.log" 2>&1
  judge_signoff "$name" "$expected" $? $((SECONDS - start))
}

# FUNCTION, IN THE BACKGROUND
# Bench, coverage and mutants of both levels run beside the slice flow; each writes its own folder.
start=$SECONDS
signoff run signoff/bht_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top_function \
  >build/ci/top-function.log 2>&1 &
top_function=$!
signoff run signoff/bht_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_slice_function \
  >build/ci/slice-function.log 2>&1 &
slice_function=$!

# SLICE THROUGH GLOBAL PLACEMENT
step slice-place make slice-place
signoff_step slice-early "SIGNOFF PARTIAL" signoff/bht_slice.toml --early build/bht_slice/3_place.odb \
  --out build/signoff/ci_slice_early
step slice-floorplan-check make check-floorplan
step slice-floorplan-check-catches make check-floorplan-bad

# TOP SYNTHESIS
step top-synth make top-synth
signoff_step top-early "SIGNOFF PARTIAL" signoff/bht_top.toml --early build/bht_top/1_synth.v \
  --out build/signoff/ci_top_early

# POWER-UP SIMULATION, BESIDE THE FUNCTION RUNS
step power-up-sim make power-up-sim
step power-up-sim-catches make power-up-sim-bad

wait $top_function
judge_signoff top-function "SIGNOFF PARTIAL" $? $((SECONDS - start))
wait $slice_function
judge_signoff slice-function "SIGNOFF PARTIAL" $? $((SECONDS - start))

echo "CI: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
