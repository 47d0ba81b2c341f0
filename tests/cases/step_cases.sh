#!/bin/sh
# The step runner of make signoff must pass only when every step passes: it
# must fail a run with a failed step, with a listed miss, with a step that
# could not run because one it needs failed, and with a listed miss that
# passed, and pass a run whose steps all pass.
work=$1
rm -rf "$work" && mkdir -p "$work"
printf '# planted list\nmissed: planted reason\n' > "$work/misses.txt"
step() { MISSES="$work/misses.txt" sh scripts/step.sh "$@"; }
status=0

run() { # NAME EXPECTED_EXIT EXPECTED_SUMMARY, with the steps on standard input
    dir=$work/$1
    while read -r name needs command; do
        step "$dir" "$name" "$needs" - sh -c "$command" > /dev/null
    done
    summary=$(step "$dir" --summary); rc=$?
    if [ "$rc" -ne "$2" ] || [ "$summary" != "$3" ]; then
        echo "STEP CASE FAIL $1: exit $rc and '$summary', expected exit $2 and '$3'"; status=1
    fi
}

run all_pass 0 "2 passed, 0 failed, 0 missed as listed" <<'STEPS'
a - true
b a true
STEPS
run one_failed 1 "1 passed, 1 failed, 0 missed as listed; failed: b" <<'STEPS'
a - true
b - exit 3
STEPS
run listed_miss 1 "1 passed, 0 failed, 1 missed as listed; missed: missed" <<'STEPS'
a - true
missed - exit 2
STEPS
run not_run 1 "0 passed, 2 failed, 0 missed as listed; failed: a b" <<'STEPS'
a - false
b a true
STEPS
run miss_passed 1 "0 passed, 1 failed, 0 missed as listed; failed: missed" <<'STEPS'
missed - true
STEPS
step "$work/none" --summary > "$work/none.log" && { echo "STEP CASE FAIL none: a run with no step passed"; status=1; }
[ "$status" -eq 0 ] && echo "step runner: passes only a run whose steps all pass (5 runs and an empty one)"
exit $status
