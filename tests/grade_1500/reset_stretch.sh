#!/bin/bash
# Core reset stretch of the speed grade's reset control; usage: reset_stretch.sh BUILD RESET_CTRL [fault]
# With "fault", RESET_CTRL is a copy without the stretch, and the bench must find the core reset too short.
set -u

build=$1
reset_ctrl=$2
mode=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
limit=${RESET_STRETCH_TIME_LIMIT:-120}
title="GRADE RESET STRETCH"
[ "$mode" = fault ] && title="GRADE RESET STRETCH FAULT"
start=$(date +%s)

fail() {
  echo "$title FAIL: $* ($(( $(date +%s) - start )) s)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -f "$reset_ctrl" ] || fail "missing $reset_ctrl"
[ -f "$root/rtl_1500/bev_apb_bridge.sv" ] || fail "missing rtl_1500/bev_apb_bridge.sv"

# The synchronizer model stands in for rtl/bev_sync.sv
rm -rf "$build"
mkdir -p "$build"
defines=""
grep -Eq '^ *output +logic +record_enable' "$reset_ctrl" && defines="+define+RECORD_ENABLE"
if ! verilator --binary --timing -Wno-fatal -j 3 $defines --top-module reset_stretch_tb -Mdir "$build/obj" -o reset_stretch_tb \
    "$root/tests/grade_1500/sync_model.sv" "$(realpath "$reset_ctrl")" "$root/rtl_1500/bev_apb_bridge.sv" \
    "$root/tests/grade_1500/reset_stretch_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi

timeout "$limit" "$build/obj/reset_stretch_tb" > "$build/run.log" 2>&1
status=$?
log=$build/run.log
seconds=$(( $(date +%s) - start ))

# Per-phase table and figures, then the verdict
sed -n '/^phase  offset/,/^shortest/{/^shortest/!p}' "$log"
grep -E '^(shortest|last PSLVERR|[0-9]+ trials)' "$log"
grep -m 5 '^FAIL at' "$log"
shortest=$(sed -n 's/^shortest core reset \([0-9]*\) cycles (\([0-9.]*\) ns).*/\1 cycles (\2 ns)/p' "$log")
trials=$(sed -n 's/^\([0-9]*\) trials at \([0-9]*\) phases.*/\1 trials at \2 phases of clk/p' "$log")
refusal=$(sed -n 's/^last PSLVERR ended \([-0-9.]*\) ns.*limit \([0-9.]*\) ns/\1 ns after rst_n rises (limit \2 ns)/p' "$log")

if [ $status -eq 124 ]; then
  fail "timed out after $limit s"
elif [ "$mode" = fault ]; then
  if grep -q '^RESET STRETCH BENCH FAIL$' "$log" && grep -Eq '^FAIL at .*_rst_n.* low [0-9]+ cycles .* less than' "$log"; then
    echo "$title PASS: the core reset is too short without the stretch, shortest $shortest ($seconds s)"
  else
    fail "the bench did not find the core reset too short with $(basename "$reset_ctrl")"
  fi
elif [ $status -eq 0 ] && [ "$(grep -c '^RESET STRETCH BENCH PASS$' "$log")" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "$title PASS: shortest core reset $shortest in $trials, last PSLVERR $refusal ($seconds s)"
else
  failures=$(sed -n 's/^[0-9]* trials at [0-9]* phases, \([0-9]*\) failures$/\1/p' "$log")
  fail "${failures:-unknown number of} failed checks, shortest core reset ${shortest:-not measured}, see $log"
fi
