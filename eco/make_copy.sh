#!/bin/sh
# Patched copy of the frozen design for release 1.2
# Copies rtl/, model/, tb/, tests/ and designs/ of the frozen design (release 1.1) to the folder
# given and applies eco/gain_port_gap.patch to it. Only files whose content changes are rewritten,
# so that the stages after it rerun on a real change and not on a new date.
set -eu
cd "$(dirname "$0")/.."
dest=${1:-build/eco1/src}
parts="rtl model tb tests designs"
tmp=$dest.new
rm -rf "$tmp"
mkdir -p "$tmp"
cp -r $parts "$tmp"/
patch -d "$tmp" -p1 --no-backup-if-mismatch -s < eco/gain_port_gap.patch || {
    echo "make_copy: FAIL, eco/gain_port_gap.patch does not apply"
    exit 1
}
# Rewrite only the files whose content differs
mkdir -p "$dest"
changed=$(for part in $parts; do
    rsync -rc --delete --out-format='%n' "$tmp/$part/" "$dest/$part/"
done | grep -vc '/$' || true)
rm -rf "$tmp"
echo "make_copy: $dest has eco/gain_port_gap.patch applied, $changed files rewritten"
