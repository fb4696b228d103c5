#!/bin/bash
# Lane and merge proofs of the speed grade; usage: lane_proof.sh BUILD [fault PROOF PATCH ASSERTIONS ...]
# In a fault run each PROOF runs on a copy with its PATCH and must fail at one of ASSERTIONS (a|b|c).
set -u

build=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/grade_1500
limit=${PROOF_TIME_LIMIT:-600}
title="GRADE LANE PROOF"
[ "${1:-}" = fault ] && title="GRADE LANE PROOF FAULT"
start=$(date +%s)

fail() {
  echo "$title FAIL: $* ($(( $(date +%s) - start )) s)"
  exit 1
}

command -v sby > /dev/null || fail "sby is not installed"
command -v yices-smt2 > /dev/null || fail "yices-smt2 is not installed"

# Sources in WORK, with PATCH applied to the copy if given
prepare() {
  local work=$1
  local patch_file=$2
  rm -rf "$work"
  mkdir -p "$work/design/rtl" "$work/design/rtl_1500" "$work/design/tb"
  for file in rtl/bev_pkg.sv rtl/bev_clock_gate.sv rtl/bev_resampler.sv tb/kit_cells.sv \
      rtl_1500/bev_mac_array.sv rtl_1500/bev_ray_writer.sv rtl_1500/bev_resampler.sv; do
    cp "$root/$file" "$work/design/$file" || fail "missing $file"
  done
  if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing $patch_file"
    patch -s -d "$work/design" -p1 < "$patch_file" > "$work/patch.log" 2>&1 || fail "$(basename "$patch_file") does not apply"
  fi
  cp "$here/lane_proof.sv" "$here/lane_proof.sby" "$here/merge_proof.sv" "$here/merge_proof.sby" "$work/"

  # The merge's functions and its sum come from the RTL text
  {
    extract_function "$work/design/rtl_1500/bev_resampler.sv" saturate || fail "no single saturate in rtl_1500/bev_resampler.sv"
    extract_function "$work/design/rtl/bev_resampler.sv" add_saturate || fail "no single add_saturate in rtl/bev_resampler.sv"
    local sums
    sums=$(grep -E '^ *merge_sum <= .*;$' "$work/design/rtl_1500/bev_resampler.sv")
    [ "$(grep -c . <<< "$sums")" -eq 1 ] || fail "no single merge_sum assignment in rtl_1500/bev_resampler.sv"
    echo "\`define MERGE_SUM $(sed -E 's/^ *merge_sum <= (.*);$/\1/' <<< "$sums")"
  } > "$work/merge_functions.svh"
}

extract_function() {
  awk -v name="$2" '
    $0 ~ "function automatic .* " name "\\(" { inside = 1 }
    inside { print }
    inside && /endfunction/ { inside = 0; found++ }
    END { exit found == 1 ? 0 : 1 }' "$1"
}

# Runs proof NAME in WORK and prints its line. With EXPECT (a|b) the proof must
# fail at one of those assertions, and an error, a time-out or an undecided
# induction counts as a failure of the check.
verdicts=0
prove() {
  local work=$1
  local name=$2
  local expect=$3
  local proof_start done_line failed status seconds
  proof_start=$(date +%s)
  ( cd "$work" && timeout "$limit" sby -f "$name.sby" ) > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - proof_start ))
  done_line=$(grep -E '\] DONE \(' "$work/$name.log" | tail -n 1 | sed 's/^SBY [0-9:]* //')
  failed=$(grep -E 'summary: +failed assertion' "$work/$name.log" | sed -E 's/.*failed assertion ([^ ]+).*/\1/' \
    | sort -u | tr '\n' ' ')
  if [ $status -eq 124 ]; then
    printf '  %-12s time-out after %d s\n' "$name" "$limit"
  elif [ -z "$expect" ]; then
    if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/$name.log" \
        && grep -q 'successful proof by k-induction' "$work/$name.log"; then
      printf '  %-12s proved by k-induction in %d s\n' "$name" "$seconds"
      verdicts=$((verdicts + 1))
    else
      printf '  %-12s not proved in %d s: %s %s\n' "$name" "$seconds" "${done_line:-no DONE line}" "$failed"
    fi
  elif grep -q 'DONE (FAIL, rc=2)' <<< "$done_line" && grep -Eq "\.($expect) " <<< "$failed "; then
    printf '  %-12s fails as it must in %d s with %s: %s\n' "$name" "$seconds" "$(basename "$work")" "$failed"
    verdicts=$((verdicts + 1))
  else
    printf '  %-12s expected a failure of %s in %d s, got: %s %s\n' "$name" "$expect" "$seconds" \
      "${done_line:-no DONE line}" "$failed"
  fi
}

count=0
if [ "$title" = "GRADE LANE PROOF" ]; then
  prepare "$build/design" ""
  for proof in lane_proof merge_proof; do
    prove "$build/design" "$proof" ""
    count=$((count + 1))
  done
else
  shift
  [ $# -gt 0 ] && [ $(($# % 3)) -eq 0 ] || fail "faults must come as a proof, a patch and assertions"
  while [ $# -ge 3 ]; do
    [ -f "$here/$1.sby" ] || fail "no proof $1"
    patch_file=$(realpath -m "$2")
    prepare "$build/$(basename "$patch_file" .patch)" "$patch_file"
    prove "$build/$(basename "$patch_file" .patch)" "$1" "$3"
    count=$((count + 1))
    shift 3
  done
fi

seconds=$(( $(date +%s) - start ))
if [ $verdicts -ne $count ]; then
  echo "$title FAIL: $verdicts of $count proofs as expected ($seconds s)"
  exit 1
elif [ "$title" = "GRADE LANE PROOF" ]; then
  echo "$title PASS: lanes 0 and 47 against (sum + 128) >>> 8, and the merge's saturate against add_saturate ($seconds s)"
else
  echo "$title PASS: $count of $count proofs fail on their deliberate test bugs ($seconds s)"
fi
