#!/bin/sh
# Coordinator test
set -eu

cd "$(dirname "$0")/../.."
rtl=${COORDINATOR_RTL:-rtl}
work=${COORDINATOR_WORK:-build/tests/coordinator}
seed=${COORDINATOR_SEED:-1}
mkdir -p "$work"
rm -f "$work/coordinator_tb" "$work/build.log" "$work/run.log"

for file in "$rtl/agc_chain_pkg.sv" "$rtl/agc_coordinator.sv"; do
    if [ ! -r "$file" ]; then
        echo "coordinator: FAIL $file is missing"
        exit 1
    fi
done

# Build the bench around the coordinator alone
# The C++ is compiled without optimization. The run takes well under a
# second, so the compile is most of the test time.
echo "coordinator: building against $rtl/agc_coordinator.sv"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module coordinator_tb \
    --Mdir "$work/obj" -o ../coordinator_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$rtl/agc_chain_pkg.sv" "$rtl/agc_coordinator.sv" tests/coordinator/coordinator_tb.sv \
    > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "coordinator: FAIL, the bench does not build, see $work/build.log"
    exit 1
fi

# Run and pass only on the bench's own verdict
echo "coordinator: simulating with seed $seed"
timeout 300 "$work/coordinator_tb" "+seed=$seed" > "$work/run.log" 2>&1 || true
grep -E '^(coordinator|COORDINATOR)' "$work/run.log" || true
if ! grep -q '^COORDINATOR PASS' "$work/run.log"; then
    verdict=$(grep '^COORDINATOR FAIL' "$work/run.log" | sed 's/^COORDINATOR FAIL //' || true)
    echo "coordinator: FAIL ${verdict:-without a verdict}, see $work/run.log"
    exit 1
fi
echo "coordinator: PASS $(sed -n 's/^COORDINATOR PASS //p' "$work/run.log")"
