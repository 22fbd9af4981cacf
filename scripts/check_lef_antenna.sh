#!/bin/bash
# Antenna figures of an abstract
# Every signal pin needs figures: inputs a gate area, outputs a diffusion
# area, as scripts/antenna_lef.py writes them.
lef=${1:?usage: check_lef_antenna.sh LEF}
if [ ! -r "$lef" ]; then
    echo "check_lef_antenna.sh: FAIL, $lef is missing"
    exit 1
fi

# Judge each pin block
awk -v lef="$lef" '
    /^ *MACRO / { macro = $2 }
    /^ *PIN / { pin = $2; use = "SIGNAL"; direction = ""; gate = 0; diff = 0; any = 0; next }
    pin != "" && /^ *DIRECTION / { direction = $2 }
    pin != "" && /^ *USE / { use = $2; sub(/;/, "", use) }
    pin != "" && /^ *ANTENNA/ { any = 1 }
    pin != "" && /^ *ANTENNAGATEAREA / { gate = 1 }
    pin != "" && /^ *ANTENNADIFFAREA / { diff = 1 }
    pin != "" && $1 == "END" && $2 == pin {
        if (use != "POWER" && use != "GROUND") {
            signals++
            if (!any) {
                printf "check_lef_antenna.sh: FAIL, %s pin %s has no antenna figures\n", macro, pin
                missing++
            } else if (direction == "INPUT" && !gate) {
                printf "check_lef_antenna.sh: FAIL, %s input %s has no gate area\n", macro, pin
                missing++
            } else if (direction == "OUTPUT" && !diff) {
                printf "check_lef_antenna.sh: FAIL, %s output %s has no diffusion area\n", macro, pin
                missing++
            }
        }
        pin = ""
    }
    END {
        if (signals == 0) {
            printf "check_lef_antenna.sh: FAIL, %s has no signal pin\n", lef
            exit 1
        }
        printf "check_lef_antenna.sh: %d of %d signal pins of %s lack antenna figures\n", missing, signals, lef
        exit missing > 0
    }' "$lef"
