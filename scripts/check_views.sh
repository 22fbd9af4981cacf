#!/bin/bash
# Hand-off views check

set -o pipefail
handoff=${1:?usage: check_views.sh HANDOFF_DIR}
failed=0

# Check every view of both levels
for level in agc_chain agc_top; do
    views=("$level.gds" "$level.v" "${level}_pg.v" "$level.lef")
    for corner in slow typ fast; do
        views+=("${level}_$corner.lib" "${level}_$corner.spef")
    done
    views+=("${level}_func.sdc" "${level}_shift.sdc")
    for view in "${views[@]}"; do
        file=$handoff/$level/$view
        if [ ! -e "$file" ]; then
            echo "check_views.sh: FAIL, $file is missing"
            failed=1
        elif [ ! -s "$file" ]; then
            echo "check_views.sh: FAIL, $file is empty"
            failed=1
        fi
    done
    echo "check_views.sh: checked ${#views[@]} views of $level"
    if [ -s "$handoff/$level/$level.lef" ]; then
        scripts/check_lef_antenna.sh "$handoff/$level/$level.lef" || failed=1
    fi
done
exit $failed
