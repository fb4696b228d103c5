#!/bin/bash
# Runs the simulations of one check and prints its verdict last; usage: tests/sim_check.sh TITLE OUT_DIR NAME COMMAND ...
# SIM_CHECK_MISSES names the listed misses, runs that must end with their bench's own failure verdict.
set -u

title=$1
out=$2
shift 2
limit=${SIM_CHECK_TIMEOUT:-1800}
jobs=${SIM_CHECK_JOBS:-1}
misses=" ${SIM_CHECK_MISSES:-} "

mkdir -p "$out"
failed=0
missed=0
check_start=$(date +%s.%N)

if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
  echo "runs must come as pairs of a name and a command"
  failed=1
fi

# Runs, side by side up to the job count
run() {
  local name=$1
  local command=$2
  local start
  start=$(date +%s.%N)
  rm -f "$out/$name.status"
  timeout "$limit" bash -c "$command" > "$out/$name.log" 2>&1
  echo "$? $(echo "$(date +%s.%N) - $start" | bc)" > "$out/$name.status"
}

names=()
while [ $# -ge 2 ]; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  names+=("$1")
  run "$1" "$2" &
  shift 2
done
wait

# The bench ends with its own verdict, and only a clean exit with a single PASS counts
for name in "${names[@]}"; do
  log=$out/$name.log
  status=1
  seconds=0
  if [ -f "$out/$name.status" ]; then
    read -r status seconds < "$out/$name.status"
  fi
  passes=$(grep -c '^[A-Z]* BENCH PASS$' "$log")
  fails=$(grep -c 'BENCH FAIL' "$log")
  listed=0
  [[ "$misses" == *" $name "* ]] && listed=1
  if [ "$status" -eq 0 ] && [ "$passes" -eq 1 ] && [ "$fails" -eq 0 ]; then
    if [ $listed -eq 1 ]; then
      printf 'FAIL  %-22s %7.1f s  passes now: take it off the listed misses\n' "$name" "$seconds"
      failed=1
    else
      printf 'pass  %-22s %7.1f s\n' "$name" "$seconds"
    fi
  elif [ $listed -eq 1 ] && [ "$status" -ne 124 ] && [ "$passes" -eq 0 ] && [ "$fails" -eq 1 ] && \
      grep -q 'FAIL at' "$log"; then
    # A listed miss counts only when the bench ran to its own verdict
    printf 'miss  %-22s %7.1f s  listed miss, %s\n' "$name" "$seconds" "$log"
    missed=$((missed + 1))
    grep -m 3 'FAIL at' "$log" | sed 's/^/      /'
  else
    if [ "$status" -eq 124 ]; then
      reason="timed out after $limit s"
    else
      reason="exit $status"
    fi
    printf 'FAIL  %-22s %7.1f s  %s, %s\n' "$name" "$seconds" "$reason" "$log"
    grep -m 5 'FAIL at' "$log" | sed 's/^/      /'
    failed=1
  fi
done

printf '%d runs, %d listed misses, %.1f s in all\n' "${#names[@]}" "$missed" "$(echo "$(date +%s.%N) - $check_start" | bc)"
if [ $failed -eq 0 ]; then
  echo "$title PASS"
else
  echo "$title FAIL"
  exit 1
fi
