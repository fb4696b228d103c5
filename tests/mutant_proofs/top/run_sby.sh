#!/bin/bash
# run_sby.sh NAME SBY_FILE TASK EXPECT FOLDER
# EXPECT is "pass", or the pattern of the assertion that must fail. Prints
# one PASS or FAIL line and exits non-zero on FAIL.
set -u

name=$1
sby_file=$2
task=$3
expect=$4
folder=$5
limit=${PROOF_TIME_LIMIT:-900}

mkdir -p "$folder"
log=$folder/${sby_file%.sby}_$task.log
rm -rf "$folder/${sby_file%.sby}_$task"

( cd "$folder" && timeout "$limit" sby -f "$sby_file" "$task" ) > "$log" 2>&1
status=$?
done_line=$(grep -E '\] DONE \(' "$log" | tail -n 1 | sed 's/^SBY [0-9:]* //')
failed=$(grep -E 'summary: +failed assertion' "$log" | sed 's/.*failed assertion //' | tr '\n' ' ')

verdict=FAIL
if [ "$status" = 124 ]; then
  reason="time-out after $limit s"
elif [ -z "$done_line" ]; then
  reason="no DONE line from SBY (exit $status)"
elif [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && echo "$done_line" | grep -q 'DONE (PASS, rc=0)'; then
    verdict=PASS
  fi
  reason="$done_line"
else
  if echo "$done_line" | grep -q 'DONE (FAIL, rc=2)\|DONE (UNKNOWN, rc=4)' && echo "$failed" | grep -Eq "$expect"; then
    verdict=PASS
    reason="fails as expected: $failed"
  else
    reason="expected a failure of $expect, got: $done_line $failed"
  fi
fi

echo "$verdict $name: $reason"
[ "$verdict" = PASS ]
