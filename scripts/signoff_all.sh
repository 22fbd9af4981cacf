#!/bin/bash
# Full build and sign-off of both levels and the release 1.2 ECO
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

# Run the release 1.2 ECO on the top's final database
step eco1_build make --no-print-directory eco1-synth eco1 NUM_CORES="$cores"

# Sign off the frozen top and the ECO top side by side
echo "signoff_all: top_signoff, in the background"
signoff run signoff/agc_top.toml "${release[@]}" -j $((cores / 2 + 1)) >"$log/top_signoff.log" 2>&1 &
top_signoff=$!
step eco1_signoff signoff run signoff/agc_top_eco1.toml "${release[@]}" -j $((cores / 2 + 1))
if wait $top_signoff; then
  echo "signoff_all: top_signoff done"
else
  echo "signoff_all: top_signoff FAILED (see $log/top_signoff.log)"
  failed="$failed top_signoff"
fi
grep -E "^SIGNOFF" "$log/top_signoff.log" "$log/eco1_signoff.log"

# Build the hand-off views of release 1.2
step views make --no-print-directory eco1-views

# Run the project's own checks
chain_final=build/agc_chain/results/ihp-sg13g2/agc_chain/eco/6_final.odb
top_final=build/agc_top/results/ihp-sg13g2/agc_top/eco/6_final.odb
step flat_timing make --no-print-directory flat-timing
step reset_x make --no-print-directory check-reset-x
step scan_shift make --no-print-directory check-scan SCAN_NETLIST="$chain_final" SCAN_TOP_NETLIST="$top_final"
step withdrawn make --no-print-directory check-withdrawn-final
step floorplan make --no-print-directory check-floorplan CHECK_DB="$chain_final"
step outline make --no-print-directory check-outline OUTLINE_DB="$top_final"
step delay_sweep tests/delay_sweep.sh
step step_latency tests/step_latency.sh

# Run them again on the release 1.2 ECO design
eco1_final=build/agc_top/results/ihp-sg13g2/agc_top/eco1/6_final.odb
step eco1_flat_timing make --no-print-directory eco1-flat-timing
step eco1_reset_x make --no-print-directory check-reset-x \
  TOP_RESULTS=build/eco1/synth/results/ihp-sg13g2/agc_top/base
step eco1_scan_shift make --no-print-directory check-scan SCAN_NETLIST="$chain_final" SCAN_TOP_NETLIST="$eco1_final"
step eco1_withdrawn make --no-print-directory check-withdrawn-final TOP_FINAL=build/agc_top/results/ihp-sg13g2/agc_top/eco1 \
  TOP_RESULTS=build/eco1/synth/results/ihp-sg13g2/agc_top/base
step eco1_outline make --no-print-directory check-outline OUTLINE_DB="$eco1_final"
step eco1_coordinator make --no-print-directory check-coordinator
step eco1_delay_sweep make --no-print-directory eco1-delay-sweep
step eco1_step_latency make --no-print-directory eco1-step-latency

if [ -n "$failed" ]; then
  echo "signoff_all: FAIL in$failed"
  exit 1
fi
echo "signoff_all: every step ran and passed"
