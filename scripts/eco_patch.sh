#!/usr/bin/env bash
# Writes an ECO patch from the edited copy: every difference between the released files, with the earlier
# patches applied, and the copy in build/eco/src, vectors and caches aside.
# usage: eco_patch.sh COPY PATCH [EARLIER_PATCH ...]
set -euo pipefail
copy=$1
patch=$2
shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a/tests" "$work/b/tests"
cp -r rtl model tb design.json "$work/a/"
cp tests/test_model.py "$work/a/tests/"
for earlier in "$@"; do
    patch -p1 --quiet --no-backup-if-mismatch -d "$work/a" < "$earlier"
done
cp -r "$copy"/rtl "$copy"/model "$copy"/tb "$copy"/design.json "$work/b/"
cp "$copy"/tests/test_model.py "$work/b/tests/"
rm -rf "$work"/*/tb/vectors
find "$work" -name __pycache__ -prune -exec rm -rf {} +

# diff exits 1 when the trees differ, which is the usual case
cd "$work"
status=0
diff -ruN a b | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' > diff.out || status=$?
[ "$status" -le 1 ] || exit "$status"
cd - > /dev/null
mv "$work/diff.out" "$patch"
echo "$patch: $(grep -c '^diff ' "$patch") files changed"
