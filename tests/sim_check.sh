#!/bin/bash
# Runs the simulations of one check and prints its verdict last; usage: tests/sim_check.sh TITLE OUT_DIR NAME COMMAND ...
set -u

title=$1
out=$2
shift 2
limit=${SIM_CHECK_TIMEOUT:-1800}

mkdir -p "$out"
failed=0
runs=0
check_start=$(date +%s.%N)

if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
  echo "runs must come as pairs of a name and a command"
  failed=1
fi

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  log=$out/$name.log
  start=$(date +%s.%N)
  timeout "$limit" bash -c "$command" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  runs=$((runs + 1))

  # The bench ends with its own verdict, and only a clean exit with a single PASS counts
  passes=$(grep -c '^[A-Z]* BENCH PASS$' "$log")
  fails=$(grep -c 'BENCH FAIL' "$log")
  if [ $status -eq 0 ] && [ "$passes" -eq 1 ] && [ "$fails" -eq 0 ]; then
    printf 'pass  %-14s %7.1f s\n' "$name" "$seconds"
  else
    if [ $status -eq 124 ]; then
      reason="timed out after $limit s"
    else
      reason="exit $status"
    fi
    printf 'FAIL  %-14s %7.1f s  %s, %s\n' "$name" "$seconds" "$reason" "$log"
    grep -m 5 'FAIL at' "$log" | sed 's/^/      /'
    failed=1
  fi
done

printf '%d runs, %.1f s in all\n' "$runs" "$(echo "$(date +%s.%N) - $check_start" | bc)"
if [ $failed -eq 0 ]; then
  echo "$title PASS"
else
  echo "$title FAIL"
  exit 1
fi
