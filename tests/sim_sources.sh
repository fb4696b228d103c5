#!/bin/bash
# Writes the source list of a check run; usage: tests/sim_sources.sh rtl|gates BENCH OUT_DIR [FAULT_PATCH]
# The RTL is copied from CHECK_RTL_DIR (rtl by default).
set -eu

design=$1
bench=$2
out=$3
fault=${4:-}

cells=${CHECK_CELL_MODELS:?CHECK_CELL_MODELS must name the cell models}
pool_netlist=${CHECK_POOL_NETLIST:-}
partition_netlist=${CHECK_PARTITION_NETLIST:-}

rm -rf "$out/design"
mkdir -p "$out/design"

# A fault patch goes into a copy of the RTL, never into the checkout
cp -r "${CHECK_RTL_DIR:-rtl}" "$out/design/rtl"
if [ -n "$fault" ]; then
  if [ ! -f "$fault" ]; then
    echo "fault patch $fault not found"
    exit 1
  fi
  if [ "$design" = gates ] && grep '^+++ ' "$fault" | grep -qv '^+++ b/rtl/macro_models/'; then
    echo "a netlist run takes only patches of rtl/macro_models/ ($fault)"
    exit 1
  fi
  patch --batch --quiet -p1 -d "$out/design" < "$fault"
  echo "applied $fault"
fi
sources=$(realpath "$out/design/rtl")

# Kit cells and macro models first, then the design and the bench
{
  realpath "$cells"
  case $design in
    rtl)
      echo "$sources/bev_pkg.sv"
      ls "$sources"/*.sv | grep -v '/bev_pkg\.sv$'
      ls "$sources"/macro_models/*.sv
      ;;
    gates)
      for netlist in "$partition_netlist" "$pool_netlist"; do
        if [ ! -f "$netlist" ]; then
          echo "netlist '$netlist' not found" >&2
          exit 1
        fi
      done
      ls "$sources"/macro_models/*.sv
      realpath "$partition_netlist" "$pool_netlist"
      ;;
    *)
      echo "design must be rtl or gates, not $design" >&2
      exit 1
      ;;
  esac
  realpath "$bench"
} > "$out/sources.f"
