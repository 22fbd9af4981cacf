#!/bin/sh
# Full delay sweep
set -eu

cd "$(dirname "$0")/.."
work=build/tests/delay_sweep
tests/build_bench.sh "$work" || { echo "delay_sweep: FAIL build"; exit 1; }

echo "delay_sweep: running every delay from 64 to 1,024"
"$work/obj/agc_top_tb" +test=delay_sweep_full +period_ns=8.68 > "$work/run.log" 2>&1 || true
grep -v "in force from" "$work/run.log" || true

# Pass only on a last printed bench line of BENCH PASS
last=$(grep -E '^(BENCH|\[)' "$work/run.log" | tail -1)
if [ "$last" != "BENCH PASS" ]; then
    echo "delay_sweep: FAIL, see $work/run.log"
    exit 1
fi
echo "delay_sweep: PASS, $(grep -c 'in force from' "$work/run.log") delays checked"
