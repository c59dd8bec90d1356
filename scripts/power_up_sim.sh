#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=1000
bench=tb/power_up/bht_power_up_tb.sv
master=tb/bht_axi_master.sv
design=designs/bht_top.json
patch_file=""

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "inputs: $1 needs a file"
  case $1 in
    --patch) patch_file=$2 ;;
    *) fail "inputs: unknown option $1" ;;
  esac
  shift 2
done

for tool in verilator python3 patch timeout; do
  command -v $tool >/dev/null || fail "inputs: $tool is not installed"
done
for file in $bench $master $design; do
  [ -r $file ] || fail "inputs: $file is unreadable"
done

# SOURCES
# The RTL is copied, and patched for a fail case, so that rtl/ is never touched.
work=build/power_up/rtl
if [ -n "$patch_file" ]; then
  [ -r "$patch_file" ] || fail "inputs: $patch_file is unreadable"
  work=build/power_up/$(basename "$patch_file" .patch)
fi
rm -rf $work
mkdir -p $work
cp -r rtl $work/rtl
if [ -n "$patch_file" ]; then
  patch -s -p1 -d $work < "$patch_file" > $work/patch.log 2>&1 \
    || fail "inputs: $patch_file does not apply, see $work/patch.log"
fi

mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design)
[ ${#listed[@]} -gt 0 ] || fail "inputs: $design lists no file"
sources=()
for source in "${listed[@]}"; do
  [ "${source#rtl/}" != "$source" ] && source=$work/$source
  [ -r "$source" ] || fail "inputs: $source, listed in $design, is unreadable"
  sources+=("$source")
done
models=(tb/cells/*.sv)
[ -r "${models[0]}" ] || fail "inputs: no cell model in tb/cells"

# FORCED REGISTER
# The forced case sets the divider's register that loads divider_reset, whose name
# depends on the divider design under test.
divider=$work/rtl/bht_clock_div.sv
[ -r $divider ] || fail "inputs: $divider is unreadable"
mapfile -t delayed < <(sed -nE 's/^\s*([A-Za-z_][A-Za-z0-9_]*)\s*<=\s*divider_reset\s*;.*$/\1/p' $divider)
[ ${#delayed[@]} -eq 1 ] \
  || fail "inputs: $divider has ${#delayed[@]} registers loaded from divider_reset, expected 1"

# BUILD
# Two-state, with every variable given its own initial value at run time.
timeout 900 verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique \
  --top-module bht_power_up_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  +define+DIVIDER_RESET_REGISTER=${delayed[0]} \
  -Mdir $work/obj -o bht_power_up_tb "${sources[@]}" "${models[@]}" $master $bench \
  > $work/build.log 2>&1 || fail "build: Verilator failed, see $work/build.log"

# RUNS
# The forced case starts every flop that it does not set at 0. Each seed starts every
# flop at its own random value.
judge() {
  local log=$1
  local status=$2
  if [ $status -ne 0 ]; then
    echo "simulation ended with status $status, see $log"
  elif grep -q '^POWER UP FAIL' $log; then
    sed -n 's/^POWER UP FAIL //p' $log | paste -sd ';' | sed 's/;/; /g'
  elif [ "$(grep -c '^POWER UP PASS$' $log)" -ne 1 ]; then
    echo "no verdict, see $log"
  fi
}

passed=0
failed=0
log=$work/forced.log
timeout 60 $work/obj/bht_power_up_tb +forced > $log 2>&1
detail=$(judge $log $?)
if [ -z "$detail" ]; then
  passed=$((passed + 1))
  echo "PASS forced, ${delayed[0]} at 1"
else
  failed=$((failed + 1))
  echo "FAIL forced, ${delayed[0]} at 1: $detail"
fi

seeds_passed=0
for seed in $(seq 1 $seeds); do
  log=$work/seed_$seed.log
  timeout 60 $work/obj/bht_power_up_tb +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>&1
  detail=$(judge $log $?)
  if [ -z "$detail" ]; then
    seeds_passed=$((seeds_passed + 1))
  else
    echo "FAIL seed $seed: $detail"
  fi
done
if [ $seeds_passed -eq $seeds ]; then
  echo "PASS seeds 1 to $seeds"
else
  echo "PASS $seeds_passed of seeds 1 to $seeds"
fi
passed=$((passed + seeds_passed))
failed=$((failed + seeds - seeds_passed))

# RESULTS
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
