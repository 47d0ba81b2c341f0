#!/bin/sh
# usage: step.sh DIR NAME NEEDS SHOW COMMAND...  or  step.sh DIR --summary
# A step's output goes to DIR/NAME.log and one line of result to the
# terminal. NEEDS is a comma-separated list of steps that must have passed,
# or -. SHOW is an extended regular expression for the log lines printed
# under a pass, or -. A step on the list of misses (MISSES, lines
# 'name: reason') that fails is a listed miss, and one that passes fails,
# since the list is then wrong. The summary exits 0 only when all passed.
dir=$1
misses=${MISSES:-tests/listed_misses.txt}
results=$dir/results

if [ "$2" = --summary ]; then
    [ -s "$results" ] || { echo "no step ran: $results is missing or empty"; exit 1; }
    passed=$(grep -c '^PASS ' "$results")
    failed=$(grep -c -E '^(FAIL|NOT RUN) ' "$results")
    missed=$(grep -c '^MISS ' "$results")
    line="$passed passed, $failed failed, $missed missed as listed"
    [ "$failed" -eq 0 ] || line="$line; failed:$(grep -E '^(FAIL|NOT RUN) ' "$results" | sed 's/^NOT RUN/FAIL/' | cut -d' ' -f2 | tr '\n' ' ' | sed 's/ $//; s/^/ /')"
    [ "$missed" -eq 0 ] || line="$line; missed:$(grep '^MISS ' "$results" | cut -d' ' -f2 | tr '\n' ' ' | sed 's/ $//; s/^/ /')"
    echo "$line"
    [ "$failed" -eq 0 ] && [ "$missed" -eq 0 ]
    exit
fi

name=$2
needs=$3
show=$4
shift 4
log=$dir/$name.log
mkdir -p "$dir"
[ -f "$misses" ] || { echo "FAIL     $name: the list of misses $misses is missing"; echo "FAIL $name" >> "$results"; exit 0; }
reason=$(grep -v '^#' "$misses" | sed -n "s/^$name: //p")

if [ "$needs" != - ]; then
    for need in $(echo "$needs" | tr ',' ' '); do
        if ! grep -q "^PASS $need\$" "$results" 2>/dev/null; then
            printf '%-8s %s: needs %s, which did not pass\n' "NOT RUN" "$name" "$need"
            echo "NOT RUN $name" >> "$results"
            exit 0
        fi
    done
fi

start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
took="$(( ($(date +%s) - start + 30) / 60 )) min"

if [ "$status" -eq 0 ] && [ -z "$reason" ]; then
    printf '%-8s %-36s %s\n' PASS "$name" "$took"
    [ "$show" = - ] || grep -E "$show" "$log" | sed 's/^/         /'
    echo "PASS $name" >> "$results"
elif [ "$status" -eq 0 ]; then
    printf '%-8s %-36s %s, but it is on the list of misses in %s: take it off\n' FAIL "$name" "$took" "$misses"
    echo "FAIL $name" >> "$results"
elif [ -n "$reason" ]; then
    printf '%-8s %-36s %s, exit %s, listed: %s\n' MISS "$name" "$took" "$status" "$reason"
    tail -n 4 "$log" | sed 's/^/         /'
    echo "MISS $name" >> "$results"
else
    printf '%-8s %-36s %s, exit %s, log %s\n' FAIL "$name" "$took" "$status" "$log"
    tail -n 20 "$log" | sed 's/^/         /'
    echo "FAIL $name" >> "$results"
fi
exit 0
