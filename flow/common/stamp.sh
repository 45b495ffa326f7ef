#!/bin/sh
# stamp.sh STAMP SETTINGS FILE...
# the stamp is rewritten only when the hash changes, so that a fresh checkout's dates redo no stage
set -e
stamp=$1
settings=$2
shift 2
hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
