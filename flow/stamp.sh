#!/bin/sh
# Content stamp of a stage's inputs: flow/stamp.sh STAMP FILE...
# STAMP is rewritten only when the names or contents of the files change, so make reruns a stage on
# changed content, never on a touched date.
set -e
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done
sum=$(for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
