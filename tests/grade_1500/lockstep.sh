#!/bin/bash
# Lockstep of release 1.2's partition and the speed grade's; usage: lockstep.sh BUILD "SEEDS" [FAULT_PATCH]
# With a patch of the speed grade's copy, every seed must end with the bench's own verdict that the pins differ.
set -u

build=$1
seeds=$2
fault=${3:+$(realpath -m "$3")}
root=$(cd "$(dirname "$0")/../.." && pwd)
limit=${LOCKSTEP_TIME_LIMIT:-120}
jobs=${LOCKSTEP_JOBS:-3}
title="GRADE LOCKSTEP"
[ -n "$fault" ] && title="GRADE LOCKSTEP FAULT"
start=$(date +%s)

fail() {
  echo "$title FAIL: $* ($(( $(date +%s) - start )) s)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -z "$seeds" ] && fail "no seeds"

# File lists of both partitions, in their order
file_list() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$1.json"
}
release_files=$(file_list bev_partition) || fail "no file list in designs/bev_partition.json"
grade_files=$(file_list bev_partition_1500) || fail "no file list in designs/bev_partition_1500.json"

# Release 1.2's copy
# Every module that 1.2's list defines takes the prefix release_, so that both
# partitions elaborate side by side. The package is shared.
rm -rf "$build/release" "$build/grade"
mkdir -p "$build/release" "$build/grade"
modules=$(cd "$root" && sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $release_files)
[ -n "$modules" ] || fail "no modules in release 1.2's files"
pattern=$(echo $modules | tr ' ' '|')
release_sources=()
for file in $release_files; do
  [ -f "$root/$file" ] || fail "missing $file"
  if [ "$(basename "$file")" = bev_pkg.sv ]; then
    release_sources+=("$root/$file")
  else
    sed -E "s/\<($pattern)\>/release_\1/g" "$root/$file" > "$build/release/$(basename "$file")" || fail "cannot copy $file"
    release_sources+=("$build/release/$(basename "$file")")
  fi
done
for module in $modules; do
  grep -q "^module release_$module\>" "$build/release"/*.sv || fail "$module not renamed"
done

# Speed grade's copy, with the fault patch if any
grade_sources=()
for file in $grade_files; do
  [ -f "$root/$file" ] || fail "missing $file"
  mkdir -p "$build/grade/$(dirname "$file")"
  cp "$root/$file" "$build/grade/$file" || fail "cannot copy $file"
  [ "$(basename "$file")" = bev_pkg.sv ] || grade_sources+=("$build/grade/$file")
done
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing $fault"
  patch -s -d "$build/grade" -p1 < "$fault" > "$build/patch.log" 2>&1 || fail "$(basename "$fault") does not apply"
fi

# Build
build_start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -j 3 --output-split-cfuncs 1000 --top-module lockstep_tb -Mdir "$build/obj" -o lockstep_tb \
    "${release_sources[@]}" "${grade_sources[@]}" "$root"/rtl/macro_models/*.sv "$root/tb/kit_cells.sv" \
    "$root/tests/grade_1500/lockstep_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi
build_seconds=$(( $(date +%s) - build_start ))

# Seeds side by side, the even ones with a stuck cell in one macro of each copy
run() {
  local seed=$1
  local extra=""
  [ $((seed % 2)) -eq 0 ] && extra="+stuck_cells"
  local run_start=$(date +%s.%N)
  timeout "$limit" "$build/obj/lockstep_tb" +seed="$seed" +verilator+seed+"$seed" $extra \
    > "$build/seed_$seed.log" 2>&1
  echo "$? $(echo "$(date +%s.%N) - $run_start" | bc)" > "$build/seed_$seed.status"
}

for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  rm -f "$build/seed_$seed.status"
  run "$seed" &
done
wait

# Verdicts
expected=0
total_cycles=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  status=1
  seconds=0
  [ -f "$build/seed_$seed.status" ] && read -r status seconds < "$build/seed_$seed.status"
  passes=$(grep -c '^LOCKSTEP BENCH PASS$' "$log")
  fails=$(grep -c 'LOCKSTEP BENCH FAIL' "$log")
  cycles=$(sed -n 's/^seed [0-9]*: \([0-9]*\) cycles.*/\1/p' "$log" | head -1)
  if [ "$status" -eq 124 ]; then
    verdict="timed out after $limit s"
  elif [ -z "$fault" ] && [ "$status" -eq 0 ] && [ "$passes" -eq 1 ] && [ "$fails" -eq 0 ]; then
    verdict=pass
    expected=$((expected + 1))
  elif [ -n "$fault" ] && [ "$passes" -eq 0 ] && grep -q '^LOCKSTEP BENCH FAIL: pins differ$' "$log"; then
    verdict="fails as it must"
    expected=$((expected + 1))
  else
    verdict="exit $status, $(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo 'no verdict')"
  fi
  printf '  seed %-3s %6.1f s  %s\n' "$seed" "$seconds" "$verdict"
  grep -m 2 '^mismatch' "$log" | sed 's/^/      /'
  grep '^seed' "$log" | sed 's/^/      /'
  total_cycles=$((total_cycles + ${cycles:-0}))
done

count=$(echo $seeds | wc -w)
seconds=$(( $(date +%s) - start ))
if [ $expected -ne "$count" ]; then
  echo "$title FAIL: $expected of $count seeds as expected (build $build_seconds s, $seconds s in all)"
  exit 1
elif [ -z "$fault" ]; then
  echo "$title PASS: $count seeds, $total_cycles cycles, every pin equal, mbist_done and mbist_fail one cycle behind (build $build_seconds s, $seconds s in all)"
else
  echo "$title PASS: every seed sees the pins differ with $(basename "$fault") (build $build_seconds s, $seconds s in all)"
fi
