#!/bin/bash
# Full build and sign-off of both levels
set -u
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
log=build/signoff_all
mkdir -p "$log"
failed=""

# Apply the release bars when asked
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi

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

# Build the partition
step chain_build make --no-print-directory chain-views chain-records NUM_CORES="$cores"

# Sign off the partition beside the top's build
# The top reads only the partition's views, so the two runs share nothing.
echo "signoff_all: chain_signoff, in the background"
signoff run signoff/agc_chain.toml "${release[@]}" -j 4 >"$log/chain_signoff.log" 2>&1 &
chain_signoff=$!
step top_build make --no-print-directory top-eco top-records NUM_CORES="$cores"
if wait $chain_signoff; then
  echo "signoff_all: chain_signoff done"
else
  echo "signoff_all: chain_signoff FAILED (see $log/chain_signoff.log)"
  failed="$failed chain_signoff"
fi
grep -E "^SIGNOFF" "$log/chain_signoff.log"

# Sign off the top
step top_signoff signoff run signoff/agc_top.toml "${release[@]}" -j "$cores"
grep -E "^SIGNOFF" "$log/top_signoff.log"

# Build the hand-off views of both levels
step views make --no-print-directory views

# Run the project's own checks
chain_final=build/agc_chain/results/ihp-sg13g2/agc_chain/eco/6_final.odb
top_final=build/agc_top/results/ihp-sg13g2/agc_top/eco/6_final.odb
step flat_timing make --no-print-directory flat-timing
step reset_x make --no-print-directory check-reset-x
step scan_shift make --no-print-directory check-scan SCAN_NETLIST="$chain_final" SCAN_TOP_NETLIST="$top_final"
step withdrawn make --no-print-directory check-withdrawn-final
step floorplan make --no-print-directory check-floorplan CHECK_DB="$chain_final"
step outline make --no-print-directory check-outline OUTLINE_DB="$top_final"
step antenna_cells make --no-print-directory check-antenna-cells OUTLINE_DB="$top_final"
step antenna_joined make --no-print-directory check-antenna-joined ANTENNA_JOINED_DB="$top_final"
step antenna_strict_chain make --no-print-directory check-antenna-strict-chain STRICT_THREADS="$cores"
step antenna_strict_top make --no-print-directory check-antenna-strict-top STRICT_THREADS="$cores"
step delay_sweep tests/delay_sweep.sh
step step_latency tests/step_latency.sh
step coordinator make --no-print-directory check-coordinator

if [ -n "$failed" ]; then
  echo "signoff_all: FAIL in$failed"
  exit 1
fi
echo "signoff_all: every step ran and passed"
