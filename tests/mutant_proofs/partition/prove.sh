#!/bin/bash
# One mutant proof on a patched copy of the RTL; usage: prove.sh BUILD PROOF PATCH [TASK]
set -u

build=$1
proof=$2
patch_file=$(realpath "$3")
task=${4:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/mutant_proofs/partition
title="$proof${task:+ ($task)} with $(basename "$patch_file")"

fail() {
  echo "$title FAIL: $*"
  exit 1
}

case $proof in
  mutant11)
    changed="bev_mac_array bev_mac_writer_view"
    ;;
  mutant108)
    changed="bev_resampler"
    ;;
  *)
    fail "no such proof"
    ;;
esac
command -v sby > /dev/null || fail "sby is not installed"
[ -f "$patch_file" ] || fail "missing $patch_file"

# Golden and patched copies
work=$build/$proof${task:+_$task}
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant" "$work/patched"
cp "$root"/rtl/*.sv "$here/bev_mac_writer_view.sv" "$work/golden/"
cp -r "$root/rtl" "$work/patched/"
cp "$here/bev_mac_writer_view.sv" "$work/patched/rtl/"
patch -s -d "$work/patched" -p1 < "$patch_file" > "$work/patch.log" 2>&1 || fail "patch does not apply"

sed_rules=""

# The changed modules of the mutant copy take the suffix _mutant, so that both
# copies elaborate side by side in one miter.
for name in $changed; do
  [ -f "$work/patched/rtl/$name.sv" ] || fail "missing $name.sv"
  sed_rules="$sed_rules s/^module $name\$/module ${name}_mutant/; s/^  $name u_/  ${name}_mutant u_/;"
done
for name in $changed; do
  sed "$sed_rules" "$work/patched/rtl/$name.sv" > "$work/mutant/$name.sv"
  grep -q "^module ${name}_mutant\$" "$work/mutant/$name.sv" || fail "$name not renamed"
done
cp "$root/tb/kit_cells.sv" "$here/$proof.sby" "$here"/*_miter.sv "$work/"

# Proof
start=$(date +%s)
(cd "$work" && timeout "${PROOF_TIME_LIMIT:-900}" sby -f "$proof.sby" $task > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary:|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* //' | tail -4
echo "$title: sby exit $status after $seconds s"

if [ "${EXPECT:-pass}" = pass ]; then
  [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/sby.log" \
    && grep -q 'successful proof by k-induction' "$work/sby.log" || fail "no proof"
  echo "$title PASS"
  exit 0
fi

# A fault passes only when an assertion on a port of the miter fails, not on
# an error, a time-out or an invariant alone.
grep -q 'DONE (FAIL' "$work/sby.log" || fail "the proof did not fail"
failed=$(grep -oE 'Assert failed in [a-z_]+: [a-z_]+\.sv:[0-9]+' "$work/sby.log" | sort -u)
[ -n "$failed" ] || fail "no failed assertion"
on_port=""
while read -r assertion; do
  file=$(sed -E 's/.*: ([a-z_]+\.sv):.*/\1/' <<< "$assertion")
  line=$(sed -E 's/.*:([0-9]+)$/\1/' <<< "$assertion")
  if sed -n "${line}p" "$here/$file" | grep -qE 'assert \(golden_[a-z_]+ == mutant_[a-z_]+\)'; then
    on_port="$assertion: $(sed -n "${line}p" "$here/$file" | sed 's/^ *//')"
  fi
done <<< "$failed"
[ -n "$on_port" ] || fail "no port assertion failed"
echo "$on_port"
echo "$title PASS (the proof fails at a port)"
