#!/usr/bin/env bash
# Fault runs of the routed slack and router checks on copies of their reports
# usage: checks/routed_fault.sh OUT PARTITION_LEVEL PARTITION_REPORT TOP_LEVEL TOP_TIMING TOP_ROUTER_REPORT
# Each case names the line that the check must print for its key. A FAIL case
# must also end the check with an error, and the OPEN case shows that a
# listed figure that is met exactly passes.
set -u
out=$1
partition=$2
partition_report=$3
top=$4
top_timing=$5
top_router=$6

for file in "$partition_report" "$top_timing" "$top_router" signoff/pending; do
  if [ ! -f "$file" ]; then
    echo "ROUTED FAULT FAIL: no $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# The top's func setup at SS, and a list of open items with a row of our own
top_key="routed-setup-func-SS-$top"
partition_key="routed-setup-$partition"
top_line='^[a-z]+ +func +setup +slow +worst '
if [ "$(grep -cE "$top_line" "$top_timing")" -ne 1 ]; then
  echo "ROUTED FAULT FAIL: no single func setup line at SS in $top_timing"
  exit 1
fi
grep -vE "^($top_key|$partition_key)[[:space:]]" signoff/pending > "$out/pending"
echo "$top_key  -10.0 ps, 5 ends below 0 (fault run)" >> "$out/pending"
echo "$partition_key  -1.0 ps (fault run)" >> "$out/pending"

# Copy of the top's timing with its func setup at SS set to SLACK and ENDS
top_copy() {
  sed -E "/$top_line/s/worst +-?[0-9.]+ ps, [0-9]+ ends/worst $1 ps, $2 ends/" "$top_timing" > "$out/$3.rpt"
}

# Worst slack below the measured figure, or below zero where it is met
worse=$(sed -nE "/$top_line/s/.*worst +(-?[0-9.]+) ps.*/\1/p" "$top_timing" \
  | awk '{ v = $1 < 0 ? $1 : 0; printf "%.1f", v - 0.1 }')
top_copy "$worse" 1 worse_than_measured
top_copy -10.1 5 worse_than_listed
top_copy -10.0 6 more_ends
top_copy 0.1 0 met_but_listed
top_copy -10.0 5 as_listed
grep -vE '^[a-z]+ +shift +hold +fast ' "$top_timing" > "$out/no_shift_hold_ff.rpt"

python3 - "$partition_report" "$out" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
slack = float(report['finish__timing__setup__ws'])
for name, value in (('worse', min(slack, 0.0) - 0.1), ('met', 5.0)):
    report['finish__timing__setup__ws'] = value
    json.dump(report, open('%s/partition_%s.json' % (sys.argv[2], name), 'w'), indent=2)
EOF

# A clean router report with one violation added
{ cat "$top_router"
  printf 'violation type: Metal Spacing\n'
  printf '\tsrcs: inst:u_rec_merge.u_fault_a inst:u_rec_merge.u_fault_b\n'
  printf '\tbbox = (84.7400, 34.1760) - (84.7660, 80.9760) on Layer M4\n'
} > "$out/router_one_more.rpt"

# case_run NAME EXPECTED PENDING COMMAND...
status=0
case_run() {
  local name=$1 expected=$2 list=$3
  shift 3
  PENDING=$list "$@" > "$out/$name.log" 2>&1
  local exit_status=$?
  if ! grep -qE "$expected" "$out/$name.log"; then
    cat "$out/$name.log"
    echo "ROUTED FAULT FAIL: $name printed no line matching '$expected'"
    status=1
  elif [[ $expected == ^FAIL* ]] && [ $exit_status -eq 0 ]; then
    echo "ROUTED FAULT FAIL: $name printed its failure but passed"
    status=1
  else
    echo "$name: $(grep -E "$expected" "$out/$name.log" | head -1)"
  fi
}

slack="bash checks/stage_slack.sh"
case_run worse_than_measured "^FAIL  $top_key " signoff/pending $slack "$top" routed "$out/worse_than_measured.rpt"
case_run worse_than_listed "^FAIL  $top_key .*worse than the listed -10.0 ps" "$out/pending" $slack "$top" routed "$out/worse_than_listed.rpt"
case_run more_ends "^FAIL  $top_key .*more ends than the listed 5" "$out/pending" $slack "$top" routed "$out/more_ends.rpt"
case_run met_but_listed "^FAIL  $top_key .*met but still listed" "$out/pending" $slack "$top" routed "$out/met_but_listed.rpt"
case_run as_listed "^OPEN  $top_key -10.0 ps, 5 ends \(listed" "$out/pending" $slack "$top" routed "$out/as_listed.rpt"
case_run no_shift_hold_ff "^FAIL  $top: 0 lines for shift hold at FF" signoff/pending $slack "$top" routed "$out/no_shift_hold_ff.rpt"
case_run partition_worse "^FAIL  $partition_key " signoff/pending $slack "$partition" routed "$out/partition_worse.json"
case_run partition_met_but_listed "^FAIL  $partition_key .*met but still listed" "$out/pending" $slack "$partition" routed "$out/partition_met.json"
case_run router_one_more "^FAIL  routed-drc-$top " signoff/pending bash checks/route_drc.sh "$top" "$out/router_one_more.rpt"

if [ $status -ne 0 ]; then
  echo "ROUTED FAULT FAIL"
  exit 1
fi
echo "ROUTED FAULT PASS: the slack and router checks fail on every bad copy, as they must"
