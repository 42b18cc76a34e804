#!/usr/bin/env bash
# Content stamp
set -euo pipefail

# Write the hash of the named files and words to the stamp, but touch the stamp only when the hash changes, so that
# make rebuilds a stage on a change of content and never on a date alone.
stamp=$1
shift
hash=$(for item in "$@"; do
  if [ -f "$item" ]; then
    printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
  else
    printf '%s\n' "$item"
  fi
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
