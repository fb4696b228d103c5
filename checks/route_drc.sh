#!/usr/bin/env bash
# Violations left by the detailed router, against the open items in signoff/pending
# usage: checks/route_drc.sh LEVEL REPORT
# REPORT is the router's final violation report, empty when the route is clean.
# A listed row gives its count first (12 violations), and more fail.
# PENDING names another list of open items, for the fault runs.
set -u
level=$1
report=$2
pending=${PENDING:-signoff/pending}
key="routed-drc-$level"

if [ ! -f "$report" ]; then
  echo "FAIL  $key: no router report at $report"
  exit 1
fi
if [ ! -f "$pending" ]; then
  echo "FAIL  $key: no list of open items at $pending"
  exit 1
fi

# Each violation is three lines: its type, its sources and its box.
count=$(grep -c '^[[:space:]]*violation type:' "$report")
unread=$(grep -cvE '^[[:space:]]*(violation type:|srcs:|bbox = )' "$report")
if [ "$unread" -ne 0 ]; then
  grep -vE '^[[:space:]]*(violation type:|srcs:|bbox = )' "$report" | head -3
  echo "FAIL  $key: $unread lines of $report not read"
  exit 1
fi

row=$(awk -v key="$key" '$1 == key' "$pending" | head -1)
listed=""
if [ -n "$row" ]; then
  listed=$(echo "$row" | awk '{print $2}')
  if ! [[ $listed =~ ^[0-9]+$ ]]; then
    echo "FAIL  $key: the row in $pending gives no count"
    exit 1
  fi
fi

if [ "$count" -gt 0 ] && [ -z "$row" ]; then
  grep '^[[:space:]]*violation type:' "$report" | sort | uniq -c | head
  echo "FAIL  $key $count violations, not listed in $pending"
  exit 1
elif [ "$count" -gt 0 ] && [ "$count" -gt "$listed" ]; then
  grep '^[[:space:]]*violation type:' "$report" | sort | uniq -c | head
  echo "FAIL  $key $count violations, more than the listed $listed"
  exit 1
elif [ "$count" -gt 0 ]; then
  echo "OPEN  $key $count violations (listed in $pending)"
elif [ -n "$row" ]; then
  echo "FAIL  $key is clean but still listed in $pending"
  exit 1
else
  echo "PASS  $key 0 violations"
fi
