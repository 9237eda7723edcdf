#!/bin/sh
# Rewrites a stage's stamp only when the hash of its inputs changes, so that make
# restarts a stage by content and not by date.
out=$1
shift
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$out" ] && [ "$(cat "$out")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$out")"
echo "$new" > "$out"
