#!/usr/bin/env bash
# Write a stamp holding the hash of the named files' contents, but only when
# the hash changed, so make reruns a stage on content and not on dates.
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done
hash=$( (for file in "$@"; do echo "$file"; sha1sum < "$file"; done) | sha1sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
