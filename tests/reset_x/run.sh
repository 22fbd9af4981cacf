#!/bin/sh
# Reset X simulation
set -eu

cd "$(dirname "$0")/../.."
level=${1:-}
results=build/agc_chain/results/ihp-sg13g2/agc_chain/base
top_results=build/agc_top/results/ihp-sg13g2/agc_top/base
chain_netlist=${CHAIN_NETLIST:-$results/1_2_yosys.v}
top_netlist=${TOP_NETLIST:-$top_results/1_2_yosys.v}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Pick the netlists of the level
case "$level" in
    chain)
        netlists=$chain_netlist
        defines=
        ;;
    top)
        netlists="$top_netlist $chain_netlist"
        defines=-DTOP_LEVEL
        ;;
    *)
        echo "usage: tests/reset_x/run.sh chain|top" >&2
        exit 2
        ;;
esac
work=${RESET_X_WORK:-build/tests/reset_x/$level}
mkdir -p "$work"
rm -f "$work/sim.vvp" "$work/build.log" "$work/run.log"

for file in $netlists "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
    if [ ! -r "$file" ]; then
        echo "reset_x: FAIL $file is missing"
        exit 1
    fi
done

# Build with the kit's cell and SRAM models as they are
# Icarus does not support the models' conditional edge paths and says so
# for each of them. Those lines are left out of the printed log, since
# the paths only carry zero delays.
echo "reset_x: building $level from $netlists"
if ! iverilog -g2012 -DFUNCTIONAL $defines -s reset_x_tb -o "$work/sim.vvp" \
    rtl/agc_chain_pkg.sv tests/reset_x/reset_x_tb.sv $netlists \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$work/build.log" | tail -20
    echo "reset_x: FAIL, $level does not build, see $work/build.log"
    exit 1
fi

# Run and pass only on the testbench's own verdict
echo "reset_x: simulating $level"
timeout 1200 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || true
grep -E '^(reset_x|RESET_X)' "$work/run.log" || true
if ! grep -q '^RESET_X PASS' "$work/run.log"; then
    echo "reset_x: FAIL $level, see $work/run.log"
    exit 1
fi
echo "reset_x: PASS $level"
