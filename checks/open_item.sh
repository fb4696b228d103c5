#!/usr/bin/env bash
# Runs one of the project's own checks against the open items in signoff/pending
# usage: checks/open_item.sh KEY LOG MISS_PATTERN COMMAND...
# A failing check passes here only while KEY is listed and its log holds a
# measured miss (a line that matches MISS_PATTERN) and no tool error. A
# failure without one (a crash, a missing input) always fails, and a listed check that passes fails
# too, so that its row comes off the list.
set -u
key=$1
log=$2
miss=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
listed=0
grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null && listed=1
measured=0
grep -Eq "$miss" "$log" && ! grep -q '^Error' "$log" && measured=1

if [ $status -eq 0 ] && [ $listed -eq 0 ]; then
  echo "PASS  $key"
elif [ $status -eq 0 ]; then
  echo "FAIL  $key passes but is still listed in signoff/pending"
  exit 1
elif [ $measured -eq 0 ]; then
  tail -20 "$log"
  echo "FAIL  $key could not run (exit $status, log $log)"
  exit 1
elif [ $listed -eq 1 ]; then
  grep -E "$miss" "$log" | head -5
  echo "OPEN  $key fails as listed in signoff/pending (log $log)"
else
  grep -E "$miss" "$log" | head -10
  echo "FAIL  $key (log $log), not listed in signoff/pending"
  exit 1
fi
