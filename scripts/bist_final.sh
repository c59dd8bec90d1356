#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=build/bht_top/6_final.v
slice_netlist=build/bht_slice/6_final.v
slice_edit=""
work=build/sim/bist
fault=22                        # slice 5, class 2
threads=2

fail() {
  echo "FAIL $1"
  echo "0 passed, 2 failed"
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "inputs: $1 needs a value"
  case $1 in
    --top) top_netlist=$2 ;;
    --slice) slice_netlist=$2 ;;
    --slice-edit) slice_edit=$2 ;;
    --fault) fault=$2 ;;
    --work) work=$2 ;;
    *) fail "inputs: unknown option $1" ;;
  esac
  shift 2
done

bench=tb/bist/bht_bist_final_tb.sv
models=(tb/cells/ICGx2_ASAP7_75t_L.sv tb/cells/fakeram7_256x32.sv)
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in yosys verilator sed; do
  command -v $tool >/dev/null || fail "inputs: $tool is not installed"
done
for file in "$top_netlist" "$slice_netlist" $bench tb/bht_jtag_driver.sv "${models[@]}" $slice_edit; do
  [ -r "$file" ] || fail "inputs: $file is missing or unreadable"
done
[[ "$fault" =~ ^[0-9]+$ ]] && [ "$fault" -lt 32 ] || fail "inputs: --fault $fault names no SRAM, 0 to 31 wanted"

# NETLISTS
# Copies, because the flow may be rewriting the files.
mkdir -p "$work"
rm -rf "$work/obj"
cp "$top_netlist" "$work/bht_top.v" || fail "inputs: cannot copy $top_netlist"
if [ -n "$slice_edit" ]; then
  sed -f "$slice_edit" "$slice_netlist" > "$work/bht_slice.v" || fail "inputs: sed -f $slice_edit failed"
else
  cp "$slice_netlist" "$work/bht_slice.v" || fail "inputs: cannot copy $slice_netlist"
fi
grep -q '^module bht_top\b' "$work/bht_top.v" || fail "inputs: $top_netlist holds no bht_top"
grep -q '^module bht_slice\b' "$work/bht_slice.v" || fail "inputs: $slice_netlist holds no bht_slice"
slices=$(grep -cE '^\s*bht_slice\s+u_slice_[0-7]\s' "$work/bht_top.v")
[ "$slices" -eq 8 ] || fail "inputs: $top_netlist places $slices slices, 8 wanted"
srams=$(grep -cE '^\s*fakeram7_256x32\s' "$work/bht_slice.v")
[ "$srams" -eq 4 ] || fail "inputs: $slice_netlist holds $srams SRAMs, 4 wanted"

# CELL MODELS
# The kit's own Verilog covers the RVT cells alone, so the models are written
# from its SS Liberty, read in place. The clock gate and the SRAM have no
# Liberty function and come from tb/cells.
libraries=""
for vt in LVT RVT SLVT; do
  libraries+=" $kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libraries+=" $kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libraries+=" $kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libraries+=" $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  libraries+=" $kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
done
for library in $libraries; do
  [ -r "$library" ] || fail "inputs: kit Liberty $library is missing"
done
TMPDIR=/tmp timeout 300 yosys -q -l "$work/cells.log" \
  -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/asap7_ss_cells.v" \
  > /dev/null 2>&1 || fail "models: yosys could not write the cell models, see $work/cells.log"

# BUILD
start=$SECONDS
timeout 3600 verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module bht_bist_final_tb -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  -Mdir "$work/obj" -o bist $bench tb/bht_jtag_driver.sv "$work/bht_top.v" "$work/bht_slice.v" \
  "$work/asap7_ss_cells.v" "${models[@]}" > "$work/build.log" 2>&1 \
  || fail "build: verilator failed, see $work/build.log: $(grep -m1 '%Error' "$work/build.log")"
echo "built in $((SECONDS - start)) s"

# RUNS
# A clean run must end with no fail flag, and a run with a stuck read-data
# bit in SRAM $fault with that SRAM's flag alone.
passed=0
failed=0
for run in clean fault; do
  arguments=""
  [ $run = fault ] && arguments="+fault=$fault"
  log="$work/$run.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/bist" $arguments > "$log" 2>&1
  status=$?
  # Verilator's own closing lines start with '- '
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figure=$(grep -m1 '^BIST done' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BIST PASS" ] && ! grep -qE '^ERROR|%Error' "$log"; then
    passed=$((passed + 1))
    echo "PASS $run $((SECONDS - start)) s: $figure"
  else
    failed=$((failed + 1))
    echo "FAIL $run $((SECONDS - start)) s: $(grep -m1 -E '^ERROR|BIST FAIL|%Error' "$log" || echo "no verdict, status $status")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
