#!/bin/bash
# Full build and sign-off of both levels
set -u
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
log=build/signoff_all
mkdir -p "$log"
failed=""

# Run one step and keep its log
step() {
  local name=$1
  shift
  echo "signoff_all: $name"
  if "$@" >"$log/$name.log" 2>&1; then
    echo "signoff_all: $name done"
  else
    echo "signoff_all: $name FAILED (see $log/$name.log)"
    tail -n 5 "$log/$name.log"
    failed="$failed $name"
  fi
}

# Build the partition and sign it off
step chain_build make --no-print-directory chain-views chain-records NUM_CORES="$cores"
step chain_signoff signoff run signoff/agc_chain.toml -j "$cores"
grep -E "^SIGNOFF" "$log/chain_signoff.log"

# Build the top on the partition views and sign it off
step top_build make --no-print-directory top-antenna NUM_CORES="$cores"
step top_signoff signoff run signoff/agc_top.toml -j "$cores"
grep -E "^SIGNOFF" "$log/top_signoff.log"

# Run the project's own checks
chain_final=build/agc_chain/results/ihp-sg13g2/agc_chain/eco/6_final.odb
top_final=build/agc_top/results/ihp-sg13g2/agc_top/antenna/6_final.odb
step flat_timing make --no-print-directory flat-timing
step reset_x make --no-print-directory check-reset-x
step scan_shift make --no-print-directory check-scan SCAN_NETLIST="$chain_final" SCAN_TOP_NETLIST="$top_final"
step withdrawn make --no-print-directory check-withdrawn-final
step floorplan make --no-print-directory check-floorplan CHECK_DB="$chain_final"
step outline make --no-print-directory check-outline OUTLINE_DB="$top_final"
step antenna_strict make --no-print-directory check-antenna-strict

if [ -n "$failed" ]; then
  echo "signoff_all: FAIL in$failed"
  exit 1
fi
echo "signoff_all: every step ran and passed"
