#!/usr/bin/env bash
# rewrites the ECO patch from the edited copy under build/eco1/source, against rtl/ and tb/
set -euo pipefail
cd "$(dirname "$0")/.."

source_dir=build/eco1/source
patch_file=eco/control_scrub_log_mask.patch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a" "$work/b"
cp -r rtl tb "$work/a/"
cp -r "$source_dir/rtl" "$source_dir/tb" "$work/b/"
(cd "$work" && diff -ruN a b || [ $? -eq 1 ]) | sed -E 's/^(---|\+\+\+) ([ab]\/[^\t]*)\t.*/\1 \2/' > "$patch_file"
echo "$patch_file: $(grep -c '^diff ' "$patch_file") files"
