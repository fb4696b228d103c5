#!/usr/bin/env bash
# Violations left by the detailed router, against the open items in signoff/pending
# usage: checks/route_drc.sh LEVEL REPORT
# REPORT is the router's final violation report, empty when the route is clean.
set -u
level=$1
report=$2
key="routed-drc-$level"

if [ ! -f "$report" ]; then
  echo "FAIL  $key: no router report at $report"
  exit 1
fi

count=$(grep -c '^ *violation type:' "$report")
lines=$(grep -c . "$report")
if [ "$count" -eq 0 ] && [ "$lines" -ne 0 ]; then
  echo "FAIL  $key: $lines lines in $report but no violation entry read"
  exit 1
fi

listed=0
grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null && listed=1
if [ "$count" -gt 0 ] && [ $listed -eq 1 ]; then
  echo "OPEN  $key $count violations (listed in signoff/pending)"
elif [ "$count" -gt 0 ]; then
  grep '^ *violation type:' "$report" | sort | uniq -c | head
  echo "FAIL  $key $count violations, not listed in signoff/pending"
  exit 1
elif [ $listed -eq 1 ]; then
  echo "FAIL  $key is clean but still listed in signoff/pending"
  exit 1
else
  echo "PASS  $key 0 violations"
fi
