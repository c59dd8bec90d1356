#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-1.111}
runs=(
  "+test=workload"
  "+test=hotspot"
  "+test=pairs"
  "+test=handoff"
  "+test=backpressure"
  "+test=resets"
  "+test=axi"
  "+test=jtag +sram_retention_fault"
  "+test=bist_traffic"
  "+test=hazards"
  "+test=grants"
  "+test=claims"
)

# SOURCES
sources=(rtl/bht_pkg.sv)
for file in rtl/*.sv tb/cells/*.v tb/cells/*.sv; do
  [ -e "$file" ] && [ "$file" != rtl/bht_pkg.sv ] && sources+=("$file")
done
sources+=(tb/bht_ref_model.sv tb/bht_axi_master.sv tb/bht_jtag_driver.sv tb/bht_tb.sv)

# BUILD
mkdir -p "$build"
# The runs are short, so the C++ is compiled for build time rather than speed.
if ! verilator --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps --top-module bht_tb \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
     -Mdir "$build/obj" -o bht_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bht_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  # Verilator's own closing lines start with '- '
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-20s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL %-20s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
