#!/usr/bin/env bash
# Patched copy of the RTL and bench
set -euo pipefail
cd "$(dirname "$0")/.."

target=${1:?usage: scripts/eco_source.sh TARGET_DIR}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy the released sources
mkdir -p "$work/source"
cp -r rtl tb "$work/source/"

# Apply the patches in name order
patches=(eco/*.patch)
if [ ! -e "${patches[0]}" ]; then
    echo "eco_source: FAIL: no patch in eco/"
    exit 1
fi
for patch_file in "${patches[@]}"; do
    echo "eco_source: applying $patch_file"
    patch --batch --forward --no-backup-if-mismatch -p1 -d "$work/source" <"$patch_file" || {
        echo "eco_source: FAIL: $patch_file does not apply"
        exit 1
    }
done
if find "$work/source" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco_source: FAIL: a patch left rejected hunks"
    exit 1
fi

# Replace the copy where its content changed
# rsync compares by checksum, so an unchanged file keeps its date.
mkdir -p "$target"
rsync -rc --delete "$work/source/" "$target/"
echo "eco_source: PASS: ${#patches[@]} patches applied in $target"
