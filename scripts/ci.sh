#!/bin/bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
passed=0
failed=0
failures=""

# Record one step's result
result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $1"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: FAIL $1 (see $log/$1.log)"
    tail -n 20 "$log/$1.log"
  fi
}

# Start the function checks beside the flow
echo "ci: function checks of both levels, in the background"
signoff run signoff/agc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top >"$log/function_top.log" 2>&1 &
top_pid=$!
signoff run signoff/agc_chain.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_chain >"$log/function_chain.log" 2>&1 &
chain_pid=$!

# Run the chain through global placement
echo "ci: agc_chain through global placement"
make --no-print-directory ci-flow NUM_CORES=8 >"$log/ci_flow.log" 2>&1
result ci_flow $?

# Synthesize the top
echo "ci: agc_top synthesis"
make --no-print-directory top-synth NUM_CORES=4 >"$log/top_synth.log" 2>&1
result top_synth $?

# Hold both levels to their limits before routing
echo "ci: early sign-off of both levels"
signoff run signoff/agc_chain.toml --early build/agc_chain/results/ihp-sg13g2/agc_chain/base/3_3_place_gp.odb \
  --out build/ci/early_chain >"$log/early_chain.log" 2>&1
result early_chain $?
signoff run signoff/agc_top.toml --early build/agc_top/results/ihp-sg13g2/agc_top/base/1_2_yosys.v \
  --out build/ci/early_top >"$log/early_top.log" 2>&1
result early_top $?

# Check the project's own checks on their bad inputs
echo "ci: own checks on bad inputs"
make --no-print-directory test-withdrawn >"$log/test_withdrawn.log" 2>&1
result test_withdrawn $?
make --no-print-directory test-check-floorplan CHECK_LEGAL=0 \
  CHECK_DB=build/agc_chain/results/ihp-sg13g2/agc_chain/base/3_3_place_gp.odb >"$log/test_check_floorplan.log" 2>&1
result test_check_floorplan $?
make --no-print-directory test-withdrawn-final >"$log/test_withdrawn_final.log" 2>&1
result test_withdrawn_final $?
make --no-print-directory test-flat-timing >"$log/test_flat_timing.log" 2>&1
result test_flat_timing $?
make --no-print-directory test-merge-spef >"$log/test_merge_spef.log" 2>&1
result test_merge_spef $?
make --no-print-directory test-flat-annotation >"$log/test_flat_annotation.log" 2>&1
result test_flat_annotation $?
make --no-print-directory test-flat-slack >"$log/test_flat_slack.log" 2>&1
result test_flat_slack $?
make --no-print-directory check-mutant-equivalence >"$log/check_mutant_equivalence.log" 2>&1
result check_mutant_equivalence $?
make --no-print-directory test-mutant-equivalence >"$log/test_mutant_equivalence.log" 2>&1
result test_mutant_equivalence $?
for survivor in 29 108; do
    make --no-print-directory check-mutant-equivalence-$survivor >"$log/check_mutant_equivalence_$survivor.log" 2>&1
    result check_mutant_equivalence_$survivor $?
    make --no-print-directory test-mutant-equivalence-$survivor >"$log/test_mutant_equivalence_$survivor.log" 2>&1
    result test_mutant_equivalence_$survivor $?
done
make --no-print-directory test-views >"$log/test_views.log" 2>&1
result test_views $?
make --no-print-directory test-lef-antenna >"$log/test_lef_antenna.log" 2>&1
result test_lef_antenna $?
make --no-print-directory test-antenna-strict >"$log/test_antenna_strict.log" 2>&1
result test_antenna_strict $?

# Shift every scan chain and look for unknown outputs after reset
echo "ci: scan shift and four-state reset simulations"
make --no-print-directory check-scan SCAN_NETLIST=build/agc_chain/results/ihp-sg13g2/agc_chain/base/3_3_place_gp.odb >"$log/check_scan.log" 2>&1
result check_scan $?
make --no-print-directory test-scan >"$log/test_scan.log" 2>&1
result test_scan $?
make --no-print-directory check-reset-x >"$log/check_reset_x.log" 2>&1
result check_reset_x $?
make --no-print-directory test-reset-x >"$log/test_reset_x.log" 2>&1
result test_reset_x $?

# Sweep every delay through the sample path
echo "ci: full delay sweep"
tests/delay_sweep.sh >"$log/delay_sweep.log" 2>&1
result delay_sweep $?
make --no-print-directory test-delay-sweep >"$log/test_delay_sweep.log" 2>&1
result test_delay_sweep $?

# Measure the crossing latency on every chain in both modes, and see the measurement fail on a short bench
echo "ci: step latency by chain and mode"
tests/step_latency.sh >"$log/step_latency.log" 2>&1
result step_latency $?
make --no-print-directory test-step-latency >"$log/test_step_latency.log" 2>&1
result test_step_latency $?

# Run the coordinator test, and see it fail on the release 1.1 coordinator
echo "ci: coordinator test"
make --no-print-directory check-coordinator >"$log/check_coordinator.log" 2>&1
result check_coordinator $?
make --no-print-directory test-coordinator >"$log/test_coordinator.log" 2>&1
result test_coordinator $?

# Collect the function checks
echo "ci: waiting for the function checks"
wait $top_pid
result function_top $?
wait $chain_pid
result function_chain $?

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
