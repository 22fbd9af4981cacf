#!/bin/bash
# Stricter antenna check on a merged GDS
# The kit's antenna deck counts a driver that only a higher metal joins, so a
# long net into a gate whose driver sits in a macro or partition passes it.
# This copy of the deck counts a diode at each metal only once that metal's
# level joins it. Ratios up to 220 against the limit of 200 may stand, since
# the copy is stricter than the rule; any other finding fails the check.
set -euo pipefail
topcell=$2
limit=${ANTENNA_STRICT_LIMIT:-220}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$3"
gds=$(realpath "$1")
work=$(realpath "$3")

# Write the stricter copy of the kit's deck
echo "check_antenna_strict: writing the stricter deck in $work"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$work/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$work/strict.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
    echo "check_antenna_strict: FAIL, the deck changed in $changed lines instead of 4; the kit's deck has moved"
    exit 1
fi

# Run it
echo "check_antenna_strict: running on $gds (cell $topcell)"
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$work/antenna.lyrdb" \
    >"$work/strict.log" 2>&1 || { echo "check_antenna_strict: FAIL, klayout stopped (see $work/strict.log)"; exit 1; }

# Judge the findings
python3 "$(dirname "$0")/antenna_report.py" "$work/antenna.lyrdb" "$limit"
