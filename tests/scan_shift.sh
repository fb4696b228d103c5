#!/bin/bash
# Scan shift check of one level; usage: tests/scan_shift.sh partition|pool OUT_DIR SIM_COMMAND [FAULT_SCRIPT]
set -u

level=$1
out=$2
command=$3
fault=${4:-}
limit=${SIM_CHECK_TIMEOUT:-1800}
title="SCAN SHIFT ${level^^}"

cells=${CHECK_CELL_MODELS:-}
partition_netlist=${CHECK_PARTITION_NETLIST:-}
pool_netlist=${CHECK_POOL_NETLIST:-}
chains=${CHECK_PARTITION_CHAINS:-}
pool_chains=${CHECK_POOL_CHAINS:-}
start=$(date +%s.%N)

verdict() {
  printf '%.1f s in all\n' "$(echo "$(date +%s.%N) - $start" | bc)"
  echo "$title $1"
  [ "$1" = PASS ]
}

case $level in
  partition)
    count=8
    bench=tests/scan_shift_partition_tb.sv
    inputs="$cells $partition_netlist $chains"
    ;;
  pool)
    count=16
    bench=tests/scan_shift_pool_tb.sv
    inputs="$cells $partition_netlist $chains $pool_netlist $pool_chains"
    ;;
  *)
    echo "level must be partition or pool, not $level"
    verdict FAIL
    exit 1
    ;;
esac

# Inputs
# A missing netlist or chain file fails the check, whatever the other level has.
missing=0
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "FAIL  input $input not found"
    missing=1
  fi
done
if [ -z "$cells" ] || [ -z "$partition_netlist" ] || [ -z "$chains" ] || \
   { [ "$level" = pool ] && { [ -z "$pool_netlist" ] || [ -z "$pool_chains" ]; }; }; then
  echo "FAIL  CHECK_CELL_MODELS, CHECK_PARTITION_NETLIST, CHECK_PARTITION_CHAINS and, for the top,"
  echo "      CHECK_POOL_NETLIST and CHECK_POOL_CHAINS must name the inputs"
  missing=1
fi
if [ $missing -ne 0 ]; then
  verdict FAIL
  exit 1
fi

# Netlist copies, with the fault in the partition's
rm -rf "$out"
mkdir -p "$out/design"
cp "$partition_netlist" "$out/design/bev_partition.v"
if [ "$level" = pool ]; then
  cp "$pool_netlist" "$out/design/bev_pool.v"
fi
if [ -n "$fault" ]; then
  # The fault script takes the partition's flops as lines of chain and name.
  awk '$1 == "flop" { print $2, $4 }' "$chains" > "$out/partition_order.txt"
  if ! python3 "$fault" "$out/design/bev_partition.v" "$out/partition_order.txt"; then
    echo "FAIL  fault script $fault did not apply"
    verdict FAIL
    exit 1
  fi
fi

# Chain trace and expected figures
trace_options=(--partition-netlist "$out/design/bev_partition.v" --partition-chains "$chains"
  --options "$out/chains.f")
if [ "$level" = pool ]; then
  trace_options+=(--pool-netlist "$out/design/bev_pool.v" --pool-chains "$pool_chains")
fi
python3 tests/scan_shift_chains.py "${trace_options[@]}" > "$out/trace.log" 2>&1
trace_status=$?
if [ ! -s "$out/chains.f" ]; then
  sed 's/^/      /' "$out/trace.log" | tail -n 5
  echo "FAIL  no expected chain figures, $out/trace.log"
  verdict FAIL
  exit 1
fi

# Simulation
{
  realpath "$cells"
  ls "$(realpath rtl/macro_models)"/*.sv
  realpath "$out/design/bev_partition.v"
  if [ "$level" = pool ]; then
    realpath "$out/design/bev_pool.v"
  fi
  realpath tests/scan_shift_checker.sv "$bench"
} > "$out/sources.f"
timeout "$limit" bash -c "$command" > "$out/sim.log" 2>&1
sim_status=$?

# One line a chain
# A chain passes only with a clean trace of every piece and its own PASS line
# from the bench. Any other bench line about a chain counts as unparsed.
failed=0
unparsed=$(grep '^SCAN chain' "$out/sim.log" |
  grep -Ecv '^SCAN chain [0-9]+(: .*| PASS: [0-9]+ flops, (true|inverted), [0-9]+ bits checked| FAIL: .*)$')
for ((j = 0; j < count; j++)); do
  if [ "$level" = partition ]; then
    pieces="partition chain $j"
  else
    pieces="partition chain $((j % 8))|chain $j"
  fi
  trace_faults=$(grep -E "^trace FAIL ($pieces)[: ]" "$out/trace.log" | sed 's/^trace FAIL //')
  passes=$(grep -cE "^SCAN chain $j PASS: " "$out/sim.log")
  fails=$(grep -E "^SCAN chain $j FAIL: " "$out/sim.log" | sed "s/^SCAN chain $j FAIL: //")
  result=$(grep -E "^SCAN chain $j (PASS|FAIL): " "$out/sim.log" | sed -E "s/^SCAN chain $j (PASS|FAIL): //")
  if [ -z "$trace_faults" ] && [ "$passes" -eq 1 ] && [ -z "$fails" ]; then
    printf 'PASS  chain %2d  %s\n' "$j" "$result"
  else
    failed=1
    if [ -n "$fails" ]; then
      printf 'FAIL  chain %2d  %s\n' "$j" "$fails"
    elif [ "$passes" -eq 0 ]; then
      printf 'FAIL  chain %2d  no result from the simulation\n' "$j"
    else
      printf 'FAIL  chain %2d  %s\n' "$j" "$result"
    fi
    grep -E "^SCAN chain $j: " "$out/sim.log" | head -n 2 | sed "s/^SCAN chain $j: /      simulation: /"
    if [ -n "$trace_faults" ]; then
      echo "$trace_faults" | sed 's/^/      netlist: /'
    fi
  fi
done

# Whole run
if ! grep -q '^trace PASS$' "$out/trace.log"; then
  grep -E '^trace FAIL: ' "$out/trace.log" | sed 's/^/FAIL  /'
  echo "FAIL  netlist trace, $out/trace.log"
  failed=1
fi
if [ "$unparsed" -ne 0 ]; then
  echo "FAIL  $unparsed unparsed chain lines in $out/sim.log"
  failed=1
fi
if [ $sim_status -ne 0 ] || [ "$(grep -c '^SCAN BENCH PASS$' "$out/sim.log")" -ne 1 ]; then
  if [ $sim_status -eq 124 ]; then
    echo "FAIL  simulation timed out after $limit s, $out/sim.log"
  else
    echo "FAIL  simulation exit $sim_status without a single SCAN BENCH PASS, $out/sim.log"
  fi
  failed=1
fi
if [ $trace_status -ne 0 ] && [ $failed -eq 0 ]; then
  echo "FAIL  trace exit $trace_status"
  failed=1
fi

if [ $failed -eq 0 ]; then
  verdict PASS
else
  verdict FAIL
  exit 1
fi
