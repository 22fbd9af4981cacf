#!/bin/bash
# Prove a stuck-at mutant of the window power limit equivalent
# The mutant sets bit BIT of the compare's input only, so the design is
# unchanged exactly when the two compares agree for every input.
set -euo pipefail
bit=${1:-3}
work=${MUTANT_WORK:-build/tests/mutant_equivalence/bit_$bit}
mkdir -p "$work"
echo "mutant_equivalence: proving the limit compare with bit $bit stuck at 1"
if yosys -q -l "$work/yosys.log" -p "
    read_slang $(dirname "$0")/compare.sv --top compare_built --top compare_stuck -G BIT=$bit
    miter -equiv -flatten -make_assert compare_built compare_stuck miter
    hierarchy -top miter
    sat -verify -prove-asserts -show-inputs miter" >/dev/null 2>&1; then
    echo "mutant_equivalence: PASS, equivalent for all 2^41 inputs"
else
    if grep -q "SAT proof finished - model found" "$work/yosys.log"; then
        echo "mutant_equivalence: FAIL, the compares differ (counterexample in $work/yosys.log)"
    else
        echo "mutant_equivalence: FAIL, the proof did not finish (see $work/yosys.log)"
    fi
    exit 1
fi
