#!/bin/sh
# Writes one of the derivative's two patches from a working copy: a git repository whose first commit holds
# release 1.3's patched sources (build/hyannis_cup/eco/video_range/source) and whose files carry the
# derivative's changes. rtl.patch holds the RTL, model, design description and documents, bench.patch the
# benches and case generators. The cases themselves are left out, because make writes them again.
# usage: full_width/write_patches.sh WORKING_COPY rtl|bench
set -eu
work=$1
part=$2
out=$(cd "$(dirname "$0")" && pwd)
base=$(git -C "$work" rev-list --max-parents=0 HEAD)
git -C "$work" add -A
case $part in
rtl)
    git -C "$work" diff --cached --no-color --no-renames --full-index "$base" -- \
        rtl model design.json doc scripts tests/model > "$out/rtl.patch" ;;
bench)
    git -C "$work" diff --cached --no-color --no-renames --full-index "$base" -- \
        tb tests ':!tests/model' ':!tests/cases/*.in' ':!tests/cases/*.out' > "$out/bench.patch" ;;
*)
    echo "usage: $0 WORKING_COPY rtl|bench" >&2
    exit 2 ;;
esac
wc -l "$out/$part.patch"
