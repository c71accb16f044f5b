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
sums=$(sha256sum "$@")
if [[ ! -f $key ]] || [[ $(cat "$key") != "$sums" ]]; then
  echo "$sums" > "$key"
fi
