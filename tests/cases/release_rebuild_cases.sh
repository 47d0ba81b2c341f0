#!/bin/sh
# Usage: release_rebuild_cases.sh ID VAR EXPORT WORK
# Two rebuilds of a derivative's release 1.0 (ID occ4 or occ_1200, whose
# make variables start with VAR) that must stop, each on its cause: an
# export with one changed file (the layout settings), and a final DEF that
# differs from the released one in one line.
set -e
id=$1
var=$2
export=$3
work=$4
rm -rf "$work"
mkdir -p "$work/src"

# PLANTED INPUTS
tar -C "$export" --exclude=./build -cf - . | tar -C "$work/src" -xf -
echo 'set ::env(SETUP_MARGIN_PS) 20' >> "$work/src/flow/config.tcl"
def=$export/build/$id/flow/final/occ_final.def
if [ -f "$def" ]; then
    sed '0,/^UNITS/s/^UNITS.*/& # changed/' "$def" > "$work/changed.def"
else
    echo "no built DEF in $export" > "$work/changed.def"
fi

if make --no-print-directory release-$id-tree ${var}_SRC="$work/src" > "$work/tree.log" 2>&1; then
    echo "the export check passed an export with a changed flow/config.tcl"
    exit 1
fi
grep -m1 "^EXPORT CHECK FAIL: flow/config.tcl" "$work/tree.log" || { cat "$work/tree.log"; echo "the export check stopped without naming flow/config.tcl"; exit 1; }

if make --no-print-directory release-$id-digest ${var}_DEF="$work/changed.def" > "$work/digest.log" 2>&1; then
    echo "the digest check passed a changed DEF"
    exit 1
fi
grep -m1 "^RELEASE $var 1.0 FAIL" "$work/digest.log" || { cat "$work/digest.log"; echo "the digest check stopped without its cause"; exit 1; }
echo "the rebuild of $id release 1.0 stops on a changed exported file and on a changed DEF"
