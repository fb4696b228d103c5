#!/usr/bin/env bash
# Placed slack of a level against the open items in signoff/pending
# usage: checks/placed_slack.sh LEVEL SUMMARY
set -u
level=$1
summary=$2

if [ ! -s "$summary" ]; then
  echo "FAIL  $level: no placement summary at $summary"
  exit 1
fi

setup=$(sed -n 's/^setup WNS \(-\?[0-9.]*\) ps.*/\1/p' "$summary" | head -1)
hold=$(sed -n 's/^hold worst slack \(-\?[0-9.]*\) ps.*/\1/p' "$summary" | head -1)
if [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "FAIL  $level: summary has no setup or hold line"
  exit 1
fi

status=0
for kind in setup hold; do
  value=${!kind}
  key="placed-$kind-$level"
  if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      echo "OPEN  $key $value ps (listed in signoff/pending)"
    else
      echo "FAIL  $key $value ps, not listed in signoff/pending"
      status=1
    fi
  else
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      echo "FAIL  $key $value ps is met but still listed in signoff/pending"
      status=1
    else
      echo "PASS  $key $value ps"
    fi
  fi
done
exit $status
