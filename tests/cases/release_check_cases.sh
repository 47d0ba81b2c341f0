#!/bin/sh
# Four rebuilds that the release check must stop, each on its own cause: a
# wrong thread count, a changed layout tool, a changed sign-off helper and a
# shallow clone without the release commit.
set -e
record=$1
versions=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

# PLANTED INPUTS
threads=$(sed -n 's/^threads //p' "$record")
sed 's/^\(layout [^ ]*\)/\1-changed/' "$versions" > "$work/changed_versions.txt"
awk '$1 == "helper" { $3 = "0000000000000000000000000000000000000000000000000000000000000000" } { print }' "$record" > "$work/changed_helper.txt"
git clone --quiet --depth 1 "file://$(pwd)" "$work/shallow"

run_case() {
    name=$1
    cause=$2
    shift 2
    if sh scripts/release_check.sh "$@" > "$work/$name.log" 2>&1; then
        echo "the release check passed $name"
        exit 1
    fi
    if ! grep -q "^RELEASE CHECK FAIL: $cause" "$work/$name.log"; then
        cat "$work/$name.log"
        echo "the release check stopped $name without naming its cause ($cause)"
        exit 1
    fi
    sh scripts/expected.sh "$work/$name.log" "^RELEASE CHECK FAIL: $cause" 1
}

run_case wrong_threads "thread count" "$record" $((threads * 2)) "$versions" .
run_case changed_version "layout tool version" "$record" "$threads" "$work/changed_versions.txt" .
run_case changed_helper "sign-off helper" "$work/changed_helper.txt" "$threads" "$versions" .
run_case missing_commit "missing history" "$record" "$threads" "$versions" "$work/shallow"
echo "CASE PASS: the release check stops each of the four planted rebuilds on its cause"
