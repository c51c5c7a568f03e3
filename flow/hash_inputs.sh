#!/bin/bash
# Writes the hash of the named files to the first argument, only when it changes
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "missing input: $file" >&2
        exit 1
    fi
done
new=$(for file in "$@"; do printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"; done)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    printf '%s\n' "$new" > "$stamp"
fi
