#!/usr/bin/env bash
# ============================================================================
# content_key.sh: rewrite a stage key only when its inputs change
# ============================================================================

set -euo pipefail

key=$1
shift
for input in "$@"; do
  [[ -f $input ]] || { echo "content_key: missing input $input" >&2; exit 1; }
done

mkdir -p "$(dirname "$key")"
# Paths are written relative to the checkout, so a second checkout of the
# same sources finds its keys current.
sums=$(for input in "$@"; do
  echo "$(sha256sum < "$input" | cut -d" " -f1)  $(realpath -m -s --relative-to=. "$input")"
done)
if [[ ! -f $key ]] || [[ $(cat "$key") != "$sums" ]]; then
  echo "$sums" > "$key"
fi
