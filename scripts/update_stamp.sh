#!/bin/sh
# Stage input stamp
# Rewrites STAMP only when the content of the listed files changes, so that
# make reruns a stage on a real edit and not on a touch.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -r "$file" ]; then
        echo "update_stamp: $file is missing" >&2
        exit 1
    fi
done
new=$(sha256sum "$@")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    printf '%s\n' "$new" >"$stamp"
    echo "update_stamp: $(basename "$stamp") changed"
fi
