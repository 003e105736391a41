#!/bin/sh
# rewrite the stamp only when the inputs' contents change, so make reruns a stage on content, not dates
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(sha256sum "$@") || exit 1
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    printf '%s\n' "$new" > "$stamp"
fi
