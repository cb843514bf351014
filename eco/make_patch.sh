#!/bin/bash
# Write the patches of the late change from a branch of edits.
# Inputs: the branch of edits (first argument, default eco-rtl-edits), whose commits sit on top of the
# commit that this checkout was branched from. Outputs: eco/rtl.patch, eco/bench.patch and
# eco/specification.patch (the specification and the slice micro-architecture), for patch -p1 in a copy
# of the tracked sources.
set -euo pipefail

edits=${1:-eco-rtl-edits}
cd "$(git rev-parse --show-toplevel)"
base=$(git merge-base "$edits" HEAD)
echo "make_patch: $edits against $(git rev-parse --short "$base")"

# Write one patch per area, so that a rebase touches few of them
git diff --no-color "$base" "$edits" -- rtl > eco/rtl.patch
git diff --no-color "$base" "$edits" -- tb > eco/bench.patch
git diff --no-color "$base" "$edits" -- doc/specification.rst doc/slice.rst > eco/specification.patch

# Refuse a patch of nothing
for patch in eco/rtl.patch eco/bench.patch eco/specification.patch; do
  test -s "$patch" || { echo "make_patch: $patch is empty" >&2; exit 1; }
  echo "make_patch: $patch, $(grep -c '^@@' "$patch") hunks"
done
