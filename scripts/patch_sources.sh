#!/bin/bash
# A copy of the sources with patch sets applied in the order given. Each call patches a folder of its own and
# copies only what changed into the copy, so that calls side by side agree and unchanged files keep their time.
set -euo pipefail
copy=${1:?folder of the copy}
shift
mkdir -p "$(dirname "$copy")"
work=$(mktemp -d "$copy.new.XXXXXX")
trap 'rm -rf "$work"' EXIT
cp -r rtl sim tb model tests design.json "$work"/
for patch in "$@"; do
  patch -p1 -d "$work" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -s < "$patch" \
    || { echo "sources: $patch does not apply"; exit 1; }
done
python3 scripts/eco_design.py "$work/design.json" "$copy"
mkdir -p "$copy"
rsync -rc --delete --exclude __pycache__ "$work"/ "$copy"/
echo "sources: $# patches applied in $copy"
