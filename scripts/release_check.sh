#!/bin/sh
# Usage: release_check.sh RECORD THREADS VERSIONS REPOSITORY
set -u
record=$1
threads=$2
versions=$3
repository=$4
status=0

for file in "$record" "$versions"; do
    if [ ! -s "$file" ]; then
        echo "RELEASE CHECK FAIL: $file is missing or empty"
        exit 1
    fi
done

field() { sed -n "s/^$1 //p" "$2"; }

# HISTORY
commit=$(field commit "$record")
if [ -z "$commit" ]; then
    echo "RELEASE CHECK FAIL: $record names no commit"
    exit 1
fi
if ! git -C "$repository" cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "RELEASE CHECK FAIL: missing history: commit $commit is not in $repository (a shallow clone or an export); fetch the whole history"
    status=1
fi

# THREADS
built=$(field threads "$record")
if [ "$threads" != "$built" ]; then
    echo "RELEASE CHECK FAIL: thread count: the release was built at $built threads and this rebuild asks $threads; the layout is repeated byte for byte only at the count it was built at"
    status=1
fi

# TOOL VERSIONS
for tool in synthesis layout; do
    wanted=$(field "$tool" "$record")
    found=$(field "$tool" "$versions")
    if [ -z "$wanted" ] || [ "$wanted" != "$found" ]; then
        echo "RELEASE CHECK FAIL: $tool tool version: the release was built with '$wanted' and this machine has '$found'"
        status=1
    fi
done

# SIGN-OFF HELPER
set -- $(field helper "$record")
if [ $# -ne 2 ]; then
    echo "RELEASE CHECK FAIL: $record gives no helper path and digest"
    status=1
elif [ ! -f "$1" ]; then
    echo "RELEASE CHECK FAIL: sign-off helper: $1 is missing"
    status=1
elif [ "$(sha256sum < "$1" | cut -d' ' -f1)" != "$2" ]; then
    echo "RELEASE CHECK FAIL: sign-off helper: $1 has changed since the release (digest $(sha256sum < "$1" | cut -c1-12)..., the release's $(echo "$2" | cut -c1-12)...); the constraints source it"
    status=1
fi

if [ $status -ne 0 ]; then
    echo "RELEASE CHECK FAIL: the release can't be rebuilt as it was built; a base that can no longer be reproduced makes the next fix a new base release"
    exit 1
fi
echo "RELEASE CHECK PASS: commit $(echo "$commit" | cut -c1-7) in the history, $threads threads, tool versions and sign-off helper as released"
