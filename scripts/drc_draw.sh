#!/bin/sh
# Usage: drc_draw.sh CONFIG FOLDER SEED THREADS TABLE RECORD DEF GEOMETRY...
# One full DRC draw of sign-off on a layout, unless the layout's record
# already holds a passed draw of the seed on a DEF with the same digest.
# A draw that passes is appended to the record with the windows it checked,
# and its copy of the layout is removed; its clips and reports stay.
set -u
config=$1 folder=$2 seed=$3 threads=$4 table=$5 record=$6 def=$7
shift 7
digest=$(sha256sum < "$def" | cut -d' ' -f1)
if grep -q "^seed $seed def $digest " "$record" 2>/dev/null; then
    echo "seed $seed: passed on this DEF before ($record)"
    exit 0
fi
start=$(date +%s)
if ! signoff run "$config" --only drc --seed "$seed" -j "$threads" --out "$folder/seed$seed" > "$folder/seed$seed.log" 2>&1; then
    echo "seed $seed: DRC DRAW FAIL after $(( $(date +%s) - start )) s"
    grep -E "^(FAIL|ERROR)" "$folder/seed$seed.log" | head -5
    exit 1
fi
line=$(python3 scripts/drc_record.py --seed "$seed" --folder "$folder/seed$seed" --log "$folder/seed$seed.log" \
    --table "$table" --digest "$digest" "$@") || exit 1
echo "$line" >> "$record"
rm -rf "$folder/seed$seed/layout" "$folder/seed$seed/routing"
echo "seed $seed: passed in $(( $(date +%s) - start )) s"
