#!/bin/bash
# Record port slice proof of the speed grade; usage: slice_proof.sh BUILD [PATCH]
# With PATCH the proof runs on a copy of the speed grade's RTL with it applied and must fail.
set -u

build=$1
patch_file=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/grade_1500
limit=${PROOF_TIME_LIMIT:-120}
title="GRADE SLICE PROOF"
[ -n "$patch_file" ] && title="GRADE SLICE PROOF FAULT"
start=$(date +%s)

fail() {
  echo "$title FAIL: $* ($(( $(date +%s) - start )) s)"
  exit 1
}

command -v sby > /dev/null || fail "sby is not installed"
command -v yices-smt2 > /dev/null || fail "yices-smt2 is not installed"

# Sources
# Release 1.2's module is renamed so that both copies elaborate side by side.
rm -rf "$build"
mkdir -p "$build/design/rtl" "$build/design/rtl_1500" "$build/design/tb"
for file in rtl/bev_pkg.sv rtl/bev_clock_gate.sv rtl/bev_rec_merge.sv rtl_1500/bev_rec_merge.sv tb/kit_cells.sv; do
  cp "$root/$file" "$build/design/$file" || fail "missing $file"
done
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  patch -s -d "$build/design" -p1 < "$patch_file" > "$build/patch.log" 2>&1 || fail "$(basename "$patch_file") does not apply"
fi
sed 's/^module bev_rec_merge$/module bev_rec_merge_release/' "$build/design/rtl/bev_rec_merge.sv" \
  > "$build/design/bev_rec_merge_release.sv"
grep -q '^module bev_rec_merge_release$' "$build/design/bev_rec_merge_release.sv" || fail "no module bev_rec_merge in rtl/bev_rec_merge.sv"
cp "$here/slice_proof.sv" "$here/slice_proof.sby" "$build/" || fail "missing slice_proof.sv or slice_proof.sby"

# Proof
( cd "$build" && timeout "$limit" sby -f slice_proof.sby ) > "$build/slice_proof.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
done_line=$(grep -E '\] DONE \(' "$build/slice_proof.log" | tail -n 1 | sed 's/^SBY [0-9:]* //')
failed=$(grep -E 'summary: +failed assertion' "$build/slice_proof.log" | sed -E 's/.*failed assertion ([^ ]+).*/\1/' \
  | sort -u | tr '\n' ' ')

[ $status -eq 124 ] && fail "time-out after $limit s"
[ -n "$done_line" ] || fail "no DONE line from SBY (exit $status), see $build/slice_proof.log"

if [ -z "$patch_file" ]; then
  if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' <<< "$done_line" \
      && grep -q 'successful proof by k-induction' "$build/slice_proof.log"; then
    echo "$title PASS: slice registers, m_rec pins and port_in equal to release 1.2's, by k-induction ($seconds s)"
    exit 0
  fi
  fail "not proved: $done_line $failed"
fi

if grep -q 'DONE (FAIL, rc=2)' <<< "$done_line" && grep -Eq '\.(slice_equal|pins_equal|port_in_equal) ' <<< "$failed "; then
  echo "$title PASS: fails as it must with $(basename "$patch_file"): $failed($seconds s)"
  exit 0
fi
fail "expected a failure of the slice's assertions with $(basename "$patch_file"), got: $done_line $failed"
