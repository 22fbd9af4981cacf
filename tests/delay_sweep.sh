#!/bin/sh
# Full delay sweep
set -eu

cd "$(dirname "$0")/.."
work=${DELAY_SWEEP_WORK:-build/tests/delay_sweep}
bench=${DELAY_SWEEP_BENCH:-$work/obj/agc_top_tb}
if [ -z "${DELAY_SWEEP_BENCH:-}" ]; then
    tests/build_bench.sh "$work" || { echo "delay_sweep: FAIL build"; exit 1; }
fi
mkdir -p "$work"

echo "delay_sweep: running every delay from 64 to 1,024"
"$bench" +test=delay_sweep_full +period_ns=8.68 > "$work/run.log" 2>&1 || true
grep -v "in force from" "$work/run.log" || true

# Pass only on a last printed bench line of BENCH PASS and a line for each of the 961 delays
last=$(grep -E '^(BENCH|\[)' "$work/run.log" | tail -1)
if [ "$last" != "BENCH PASS" ]; then
    echo "delay_sweep: FAIL, see $work/run.log"
    exit 1
fi
delays=$(grep -cE '\] delay [0-9]+ in force from cycle [0-9]+, outputs dropped in cycle [0-9]+, valid again in [0-9]+$' \
    "$work/run.log" || true)
if [ "$delays" != 961 ]; then
    echo "delay_sweep: FAIL, $delays of 961 delays checked, see $work/run.log"
    exit 1
fi
echo "delay_sweep: PASS, $delays delays checked"
