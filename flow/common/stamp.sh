#!/bin/sh
# stamp.sh STAMP SETTINGS FILE...
# Rewrites STAMP only when the hash of the settings and the files' content changes, so that make redoes a
# stage on a change of content and never on a fresh checkout's dates.
set -e
stamp=$1
settings=$2
shift 2
hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
