#!/bin/sh
# Crossing-to-gain-port latency by chain and by mode, from the bench run +test=step_latency
set -eu

cd "$(dirname "$0")/.."
work=${STEP_LATENCY_WORK:-build/tests/step_latency}
bench=${STEP_LATENCY_BENCH:-$work/obj/agc_top_tb}
if [ -z "${STEP_LATENCY_BENCH:-}" ]; then
    tests/build_bench.sh "$work" || { echo "step_latency: FAIL build"; exit 1; }
fi
mkdir -p "$work"

echo "step_latency: running +test=step_latency"
"$bench" +test=step_latency +period_ns=8.68 > "$work/run.log" 2>&1 || true
grep -E '^(FIGURE|LATENCY)' "$work/run.log" || true

# Pass only on BENCH PASS as the last bench line and one measured line for each chain and mode
last=$(grep -E '^(BENCH|\[)' "$work/run.log" | tail -1)
if [ "$last" != "BENCH PASS" ]; then
    echo "step_latency: FAIL, the bench did not pass, see $work/run.log"
    exit 1
fi
measured=$(grep -cE '^LATENCY chain [0-3] (independent|linked): [0-9]+ crossings, [0-9]+ to [0-9]+ cycles$' \
    "$work/run.log" || true)
if [ "$measured" != 8 ]; then
    echo "step_latency: FAIL, $measured of 8 chain and mode figures measured, see $work/run.log"
    exit 1
fi
echo "step_latency: PASS, 8 chain and mode figures"
