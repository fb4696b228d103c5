#!/usr/bin/env bash
# Setup and hold of a level at one stage, against the open items in signoff/pending
# usage: checks/stage_slack.sh LEVEL STAGE REPORT
#   STAGE placed: REPORT is the placement summary (ideal clocks)
#   STAGE routed: REPORT is the flow's final report in JSON, or the routed
#   top's timing report (.rpt), a line for each mode, check and corner
# A listed miss gives its figure first (-37.4 ps) and, where the report counts
# them, its failing ends (281 ends). A figure below the listed one, or more
# ends, fails. Figures are compared at the report's 0.1 ps with no tolerance,
# since the pinned flow repeats exactly.
# PENDING names another list of open items, for the fault runs.
set -u
level=$1
stage=$2
report=$3
pending=${PENDING:-signoff/pending}

if [ ! -s "$report" ]; then
  echo "FAIL  $level: no $stage report at $report"
  exit 1
fi
if [ ! -f "$pending" ]; then
  echo "FAIL  $level: no list of open items at $pending"
  exit 1
fi

# Figures as lines of NAME SLACK ENDS, ENDS - where the report has no count
figures=""
case $stage in
  placed)
    setup=$(sed -n 's/^setup WNS \(-\?[0-9.]*\) ps.*/\1/p' "$report" | head -1)
    hold=$(sed -n 's/^hold worst slack \(-\?[0-9.]*\) ps.*/\1/p' "$report" | head -1)
    if [ -z "$setup" ] || [ -z "$hold" ]; then
      echo "FAIL  $level: the $stage report has no setup or hold figure"
      exit 1
    fi
    figures="setup $setup -"$'\n'"hold $hold -"
    ;;
  routed)
    case $report in
      *.json)
        figures=$(python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
for check in ('setup', 'hold'):
    print(check, float(report['finish__timing__%s__ws' % check]), '-')
" "$report" 2>&1) || {
          echo "$figures" | tail -3
          echo "FAIL  $level: the $stage report has no setup or hold figure"
          exit 1
        }
        ;;
      *.rpt)
        # Every line must read, and every mode, check and corner stand once.
        pattern='^[a-z]+ +(func|shift) +(setup|hold) +(slow|typical|fast) +worst +(-?[0-9]+\.[0-9]+) ps, ([0-9]+) ends below 0$'
        unread=$(grep -cvE "$pattern" "$report")
        if [ "$unread" -ne 0 ]; then
          grep -vE "$pattern" "$report" | head -3
          echo "FAIL  $level: $unread lines of $report not read"
          exit 1
        fi
        figures=$(sed -E "s/$pattern/\2-\1-\3 \4 \5/" "$report" \
          | sed -e 's/-slow /-SS /' -e 's/-typical /-TT /' -e 's/-fast /-FF /')
        for mode in func shift; do
          for check in setup hold; do
            for corner in SS TT FF; do
              found=$(echo "$figures" | grep -c "^$check-$mode-$corner ")
              if [ "$found" -ne 1 ]; then
                echo "FAIL  $level: $found lines for $mode $check at $corner in $report"
                exit 1
              fi
            done
          done
        done
        ;;
      *)
        echo "FAIL  $level: unknown kind of routed report $report"
        exit 1
        ;;
    esac
    ;;
  *)
    echo "FAIL  $level: unknown stage $stage"
    exit 1
    ;;
esac

status=0
while read -r name value ends; do
  value=$(printf '%.1f' "$value")
  key="$stage-$name-$level"
  measured="$value ps"
  [ "$ends" != "-" ] && measured="$measured, $ends ends"
  row=$(awk -v key="$key" '$1 == key' "$pending" | head -1)

  # Listed figure and ends
  listed_value=""
  listed_ends=""
  if [ -n "$row" ]; then
    listed_value=$(echo "$row" | awk '{print $2}')
    listed_ends=$(echo "$row" | sed -n 's/^[^[:space:]]*[[:space:]]*[^[:space:]]* ps, \([0-9]*\) ends.*/\1/p')
    if ! [[ $listed_value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      echo "FAIL  $key: the row in $pending gives no figure"
      status=1
      continue
    fi
    if [ "$ends" != "-" ] && [ -z "$listed_ends" ]; then
      echo "FAIL  $key: the row in $pending gives no count of ends"
      status=1
      continue
    fi
  fi

  if awk -v v="$value" 'BEGIN { exit !(v >= 0) }'; then
    if [ -n "$row" ]; then
      echo "FAIL  $key $measured is met but still listed in $pending"
      status=1
    else
      echo "PASS  $key $measured"
    fi
  elif [ -z "$row" ]; then
    echo "FAIL  $key $measured, not listed in $pending"
    status=1
  elif awk -v v="$value" -v l="$listed_value" 'BEGIN { exit !(v < l) }'; then
    echo "FAIL  $key $measured, worse than the listed $listed_value ps"
    status=1
  elif [ "$ends" != "-" ] && [ "$ends" -gt "$listed_ends" ]; then
    echo "FAIL  $key $measured, more ends than the listed $listed_ends"
    status=1
  elif [ "$value" != "$(printf '%.1f' "$listed_value")" ] || { [ "$ends" != "-" ] && [ "$ends" -ne "$listed_ends" ]; }; then
    echo "OPEN  $key $measured, better than its row in $pending, which can be renewed"
  else
    echo "OPEN  $key $measured (listed in $pending)"
  fi
done <<< "$figures"
exit $status
