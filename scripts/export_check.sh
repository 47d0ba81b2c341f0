#!/bin/sh
# Usage: export_check.sh REPOSITORY COMMIT FOLDER
# Holds an exported tree to its commit: every file of the commit must be in
# the folder with the commit's content, and the folder may hold nothing
# else but the build link that the rebuild makes. Stops on the first
# difference with its cause.
set -u
repository=$1
commit=$2
folder=$3
list=$(mktemp)
trap 'rm -f "$list"' EXIT

if ! git -C "$repository" ls-tree -r "$commit" > "$list" 2>/dev/null || [ ! -s "$list" ]; then
    echo "EXPORT CHECK FAIL: commit $commit can't be listed in $repository"
    exit 1
fi
status=0
while read -r mode kind blob path; do
    if [ ! -f "$folder/$path" ]; then
        echo "EXPORT CHECK FAIL: $path of commit $(echo "$commit" | cut -c1-7) is missing from $folder"
        status=1
    elif [ "$(git hash-object "$folder/$path")" != "$blob" ]; then
        echo "EXPORT CHECK FAIL: $path in $folder differs from commit $(echo "$commit" | cut -c1-7)"
        status=1
    fi
done < "$list"
extra=$(cd "$folder" && find . \( -path ./build -prune \) -o -type f -print | sed 's|^\./||' | sort | \
    comm -23 - "$(cut -f2 "$list" | sort > "$list.paths" && echo "$list.paths")")
rm -f "$list.paths"
if [ -n "$extra" ]; then
    echo "$extra" | sed "s|^|EXPORT CHECK FAIL: $folder holds a file that commit $(echo "$commit" | cut -c1-7) lacks: |"
    status=1
fi
if [ $status -ne 0 ]; then
    exit 1
fi
echo "EXPORT CHECK PASS: $folder holds commit $(echo "$commit" | cut -c1-7) file for file ($(wc -l < "$list") files)"
