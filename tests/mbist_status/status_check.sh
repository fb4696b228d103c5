#!/bin/bash
# One item of the BIST status check on one set of sources; usage: status_check.sh TITLE OUT MESSAGE NAME COMMAND ...
# With MBIST_STATUS_MISSES set, the runs it names must fail, and every failure they print must carry MESSAGE.
set -u

title=$1
out=$2
message=$3
shift 3
misses=${MBIST_STATUS_MISSES:-}
root=$(cd "$(dirname "$0")/../.." && pwd)

# Totals and figures that each bench prints last
figures() {
  local name
  for name in "$@"; do
    grep -E '^(totals|lag):' "$out/$name.log" 2>/dev/null | sed "s/^/      $name /"
  done
}

names=()
for ((i = 1; i <= $#; i += 2)); do
  names+=("${!i}")
done

# Runs, side by side up to the check's job count, through the project's simulation runner
if [ -z "$misses" ]; then
  mkdir -p "$out"
  SIM_CHECK_JOBS=${MBIST_STATUS_JOBS:-2} SIM_CHECK_TIMEOUT=${MBIST_STATUS_TIMEOUT:-120} \
    bash "$root/tests/sim_check.sh" "$title" "$out" "$@" > "$out/summary.txt" 2>&1
  status=$?
  sed '$d' "$out/summary.txt"
  figures "${names[@]}"
  tail -1 "$out/summary.txt"
  exit $status
fi

mkdir -p "$out"
SIM_CHECK_JOBS=${MBIST_STATUS_JOBS:-2} SIM_CHECK_TIMEOUT=${MBIST_STATUS_TIMEOUT:-120} SIM_CHECK_MISSES="$misses" \
  bash "$root/tests/sim_check.sh" "$title RUNS" "$out" "$@" > "$out/summary.txt" 2>&1
status=$?
sed 's/^/  /' "$out/summary.txt"
if [ $status -ne 0 ]; then
  echo "$title FAULT FAIL: the runs did not end as listed, see $out"
  exit 1
fi

# Every failure of a listed run must be the item's own
count=0
for name in $misses; do
  log=$out/$name.log
  own=$(grep -c "^FAIL at [0-9.]* ns: $message: " "$log")
  all=$(grep -c '^FAIL at ' "$log")
  if [ "$own" -eq 0 ] || [ "$own" -ne "$all" ]; then
    echo "$title FAULT FAIL: $name failed $all times, $own of them with \"$message\", see $log"
    grep '^FAIL at ' "$log" | grep -v ": $message: " | head -3 | sed 's/^/    /'
    exit 1
  fi
  count=$((count + own))
done
runs=$(echo $misses | wc -w)
echo "$title FAIL: $message, $count times in $runs runs"
grep -h -m 1 "^FAIL at " $(for name in $misses; do echo "$out/$name.log"; done) | head -2 | sed 's/^/    /'
echo "$title FAULT PASS: the item fails with its own message"
