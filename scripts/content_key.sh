#!/bin/sh
# Stage key by content

# Rewrite the key only when the hash of the inputs changes, so that a fresh
# checkout with new file dates reruns nothing.
key=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "key: missing input $file" >&2
    exit 1
  fi
done
new=$({ printf '%s\n' "$KEY_EXTRA"; for file in "$@"; do printf '== %s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$key" ] && [ "$(cat "$key")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$key")"
echo "$new" > "$key"
echo "key: $(basename "$key" .key) inputs changed"
