#!/usr/bin/env bash
# Setup and hold of a level at one stage, against the open items in signoff/pending
# usage: checks/stage_slack.sh LEVEL STAGE REPORT
#   STAGE placed: REPORT is the placement summary (ideal clocks)
#   STAGE routed: REPORT is the flow's final report in JSON (propagated clocks, extracted)
set -u
level=$1
stage=$2
report=$3

if [ ! -s "$report" ]; then
  echo "FAIL  $level: no $stage report at $report"
  exit 1
fi

case $stage in
  placed)
    setup=$(sed -n 's/^setup WNS \(-\?[0-9.]*\) ps.*/\1/p' "$report" | head -1)
    hold=$(sed -n 's/^hold worst slack \(-\?[0-9.]*\) ps.*/\1/p' "$report" | head -1)
    ;;
  routed)
    setup=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['finish__timing__setup__ws'])" "$report" 2>/dev/null)
    hold=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['finish__timing__hold__ws'])" "$report" 2>/dev/null)
    ;;
  *)
    echo "FAIL  $level: unknown stage $stage"
    exit 1
    ;;
esac
if [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "FAIL  $level: the $stage report has no setup or hold figure"
  exit 1
fi

status=0
for kind in setup hold; do
  value=${!kind}
  key="$stage-$kind-$level"
  listed=0
  grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null && listed=1
  if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
    if [ $listed -eq 1 ]; then
      echo "OPEN  $key $value ps (listed in signoff/pending)"
    else
      echo "FAIL  $key $value ps, not listed in signoff/pending"
      status=1
    fi
  elif [ $listed -eq 1 ]; then
    echo "FAIL  $key $value ps is met but still listed in signoff/pending"
    status=1
  else
    echo "PASS  $key $value ps"
  fi
done
exit $status
