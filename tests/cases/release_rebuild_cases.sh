#!/bin/sh
# Usage: release_rebuild_cases.sh STEM VAR LABEL EXPORT DEF WORK
# Two rebuilds of a release that must stop, each on its cause: an export
# with one changed file (the layout settings), and a DEF that differs from
# the released one in one line. The targets are release-STEM-tree and
# release-STEM-digest, whose make variables are VAR_SRC and VAR_DEF, and the
# digest check names LABEL.
set -e
stem=$1
var=$2
label=$3
export=$4
def=$5
work=$6
rm -rf "$work"
mkdir -p "$work/src"

# PLANTED INPUTS
tar -C "$export" --exclude=./build -cf - . | tar -C "$work/src" -xf -
echo 'set ::env(SETUP_MARGIN_PS) 20' >> "$work/src/flow/config.tcl"
if [ -f "$def" ]; then
    sed '0,/^UNITS/s/^UNITS.*/& # changed/' "$def" > "$work/changed.def"
else
    echo "no built DEF at $def" > "$work/changed.def"
fi

if make --no-print-directory release-$stem-tree ${var}_SRC="$work/src" > "$work/tree.log" 2>&1; then
    echo "the export check passed an export with a changed flow/config.tcl"
    exit 1
fi
sh scripts/expected.sh "$work/tree.log" "^EXPORT CHECK FAIL: flow/config.tcl" 1 || { cat "$work/tree.log"; echo "the export check stopped without naming flow/config.tcl"; exit 1; }

if make --no-print-directory release-$stem-digest ${var}_DEF="$work/changed.def" > "$work/digest.log" 2>&1; then
    echo "the digest check passed a changed DEF"
    exit 1
fi
sh scripts/expected.sh "$work/digest.log" "^$label FAIL" 1 || { cat "$work/digest.log"; echo "the digest check stopped without its cause"; exit 1; }
echo "CASE PASS: the rebuild of $label stops on a changed exported file and on a changed DEF"
