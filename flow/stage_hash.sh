#!/bin/sh
# Stage input hash

# Write the hash of the settings and of each file's content to $1, and leave the
# file untouched when the hash is unchanged, so that make redoes a stage only
# when the content of its inputs changes.
set -eu
output=$1
settings=$2
shift 2

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stage_hash: missing input $file" >&2
    exit 1
  fi
done

hash=$( { printf '%s\n' "$settings"; for file in "$@"; do sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ "$(cat "$output")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$output")"
echo "$hash" > "$output"
echo "stage_hash: $(basename "$output" .sha) inputs changed"
