#!/bin/bash
# Equivalence of one level's netlist with its RTL, settings from EQUIV_* in the environment
set -u

fail() {
  echo "$EQUIV_TITLE FAIL: $*"
  exit 1
}

for name in EQUIV_TITLE EQUIV_TOP EQUIV_RTL EQUIV_LIBS EQUIV_NETLIST EQUIV_STAGES EQUIV_CLOCKS \
  EQUIV_CONSTANTS EQUIV_REMOVED EQUIV_OUT EQUIV_THREADS EQUIV_BUDGET_S EQUIV_MEMORY_GB; do
  [ -n "${!name:-}" ] || { echo "${EQUIV_TITLE:-EQUIV} FAIL: $name is not set"; exit 1; }
done
EQUIV_FAULT=${EQUIV_FAULT:-}

# Inputs
for file in $EQUIV_RTL $EQUIV_LIBS "$EQUIV_NETLIST" "$EQUIV_STAGES/hints.lec"; do
  [ -f "$file" ] || fail "missing $file"
done
tools=$(cd "$(dirname "$0")" && pwd)
netlist=$(realpath "$EQUIV_NETLIST")
stages=$(realpath "$EQUIV_STAGES")

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs in in/ below.
mkdir -p "$EQUIV_OUT"
work=$(realpath "$EQUIV_OUT")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
echo "$EQUIV_TITLE: $netlist against the RTL of $EQUIV_TOP in $work"

# Reference
ref_options=(--top "$EQUIV_TOP" -o "$work/in/ref.v" --findings "$work/in/ref.findings" --threads "$EQUIV_THREADS")
for lib in $EQUIV_LIBS; do
  ref_options+=(--lib "$(realpath "$lib")")
done
for port in $EQUIV_REMOVED; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref "${ref_options[@]}" $EQUIV_RTL > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "reference not written"; }
[ -f "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "reference incomplete"
if grep -q '^stop' "$work/in/ref.findings"; then
  grep '^stop' "$work/in/ref.findings"
  fail "reference stopped"
fi

# Netlist without the scan outputs, and with a changed gate under EQUIV_FAULT
netlist_options=()
for port in $EQUIV_REMOVED; do
  netlist_options+=(--drop-output "$port")
done
if [ -n "$EQUIV_FAULT" ]; then
  netlist_options+=(--fault)
  [ "$EQUIV_FAULT" = 1 ] || netlist_options+=(--fault-instance "$EQUIV_FAULT")
fi
python3 "$tools/equiv_netlist.py" "$netlist" "$work/in/net.v" "${netlist_options[@]}" || fail "netlist copy not written"

cp -r "$stages" "$work/in/stages"

# Job
# The RTL leaves some case defaults open (findings of kind x), which
# synthesis may fill as it likes, so the golden's x is a don't-care. With
# several clocks the control rule is off, so clock glitches and crossings
# are not judged here.
quoted() {
  local list=""
  for word in "$@"; do
    list="$list, '$word'"
  done
  echo "[${list#, }]"
}
libraries=()
for lib in $EQUIV_LIBS; do
  libraries+=("$(realpath "$lib")")
done
constants=""
for pair in $EQUIV_CONSTANTS; do
  constants="$constants, ${pair%%=*}: ${pair#*=}"
done
clock_count=$(wc -w <<< "$EQUIV_CLOCKS")
{
  echo "# Written by tools/equiv.sh"
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: $(quoted $EQUIV_CLOCKS)"
  [ "$clock_count" -gt 1 ] && echo "control_rule: off"
  echo "constants: {${constants#, }}"
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "budget_rss_gb: $EQUIV_MEMORY_GB"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Proof
# The outer time limit only catches a checker that overruns its own budget.
start=$(date +%s.%N)
(cd "$work" && timeout $((EQUIV_BUDGET_S + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict=$(grep -m 1 -o 'Verdict: .*' "$work/eqcheck.out" | cut -c1-160)
case $status in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="netlist refused" ;;
  4) meaning="job, library or reference refused" ;;
  5) meaning="checker could not run" ;;
  124) meaning="timed out after $((EQUIV_BUDGET_S + 120)) s" ;;
  *) meaning="unknown exit" ;;
esac
printf '%s: exit %d (%s) after %.1f s\n' "$EQUIV_TITLE" "$status" "$meaning" "$seconds"
[ -n "$verdict" ] && echo "$verdict"
grep -m 6 -E 'Found difference|diagnosis|why' "$work/eqcheck.out" | cut -c1-240 | sed 's/^/  /'

# Only exit 0 with its verdict line is a proof.
if [ $status -eq 0 ] && [[ $verdict == "Verdict: EQUIVALENT (exit 0)"* ]]; then
  echo "$EQUIV_TITLE PASS"
else
  echo "$EQUIV_TITLE FAIL"
  exit 1
fi
