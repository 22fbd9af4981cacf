#!/bin/sh
# Withdrawn macro check
set -u

withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist

if [ $# -eq 0 ]; then
    echo "check_withdrawn_macro: no file given" >&2
    exit 2
fi

# Search each netlist or GDS for the cell name
# GDS stores cell names as plain ASCII strings, so grep -a finds them in
# structure names and references alike.
failed=0
for file in "$@"; do
    if [ ! -f "$file" ] || [ ! -r "$file" ]; then
        echo "check_withdrawn_macro: FAIL $file is missing or unreadable" >&2
        failed=1
        continue
    fi
    case "$file" in
        *.gz) reader="gzip -dc" ;;
        *) reader="cat" ;;
    esac
    if ! $reader "$file" >/dev/null 2>&1; then
        echo "check_withdrawn_macro: FAIL $file cannot be read" >&2
        failed=1
        continue
    fi
    if $reader "$file" | grep -a -q "$withdrawn"; then
        echo "check_withdrawn_macro: FAIL $file names $withdrawn" >&2
        failed=1
    else
        echo "check_withdrawn_macro: ok $file"
    fi
done

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "check_withdrawn_macro: PASS, $# files clean"
