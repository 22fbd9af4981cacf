#!/bin/bash
# Stricter antenna reading of a GDS
#
# scripts/antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
#
# Runs a copy of the kit's antenna deck that counts a diode at a metal only
# once that metal joins it to the gate, as 'signoff help closing' gives it
# (ihp-sg13g2), and judges the markers with scripts/antenna_strict_report.py.
# The copy of the deck is written at run time into OUT_DIR.
set -euo pipefail
if [ $# -lt 3 ]; then
    echo "antenna_strict: usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]" >&2
    exit 1
fi
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${4:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$deck_dir/antenna.drc"; do
    if [ ! -r "$file" ]; then
        echo "antenna_strict: FAIL $file is missing" >&2
        exit 1
    fi
done
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# The three edits must each have taken, or the copy reads as the kit's deck
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "antenna_strict: FAIL the deck copy lacks: $pattern" >&2
        exit 1
    fi
done
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc"; then
    echo "antenna_strict: FAIL the deck copy still counts a diode anywhere on the net" >&2
    exit 1
fi
echo "antenna_strict: $gds ($top), $threads threads"
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1; then
    tail -5 "$out/klayout.log"
    echo "antenna_strict: FAIL klayout stopped, see $out/klayout.log"
    exit 1
fi
echo "antenna_strict: the deck took $(( $(date +%s) - start )) s"
python3 "$root/scripts/antenna_strict_report.py" "$out/antenna.lyrdb" | tee "$out/report.txt"
