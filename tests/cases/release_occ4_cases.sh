#!/bin/sh
# Usage: release_occ4_cases.sh EXPORT WORK
# Two rebuilds of the four-bank release that must stop, each on its cause:
# an export with one changed file (the layout settings), and a final DEF
# that differs from the released one in one line.
set -e
export=$1
work=$2
rm -rf "$work"
mkdir -p "$work/src"

# PLANTED INPUTS
tar -C "$export" --exclude=./build -cf - . | tar -C "$work/src" -xf -
echo 'set ::env(SETUP_MARGIN_PS) 20' >> "$work/src/flow/config.tcl"
def=$export/build/occ4/flow/final/occ_final.def
if [ -f "$def" ]; then
    sed '0,/^UNITS/s/^UNITS.*/& # changed/' "$def" > "$work/changed.def"
else
    echo "no built DEF in $export" > "$work/changed.def"
fi

if make --no-print-directory release-occ4-tree OCC4_SRC="$work/src" > "$work/tree.log" 2>&1; then
    echo "the export check passed an export with a changed flow/config.tcl"
    exit 1
fi
grep -m1 "^EXPORT CHECK FAIL: flow/config.tcl" "$work/tree.log" || { cat "$work/tree.log"; echo "the export check stopped without naming flow/config.tcl"; exit 1; }

if make --no-print-directory release-occ4-digest OCC4_DEF="$work/changed.def" > "$work/digest.log" 2>&1; then
    echo "the digest check passed a changed DEF"
    exit 1
fi
grep -m1 "^RELEASE OCC4 1.0 FAIL" "$work/digest.log" || { cat "$work/digest.log"; echo "the digest check stopped without its cause"; exit 1; }
echo "the four-bank rebuild stops on a changed exported file and on a changed DEF"
