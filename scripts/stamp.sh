#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stamp file only when its inputs' content changes
# ============================================================================
# usage: stamp.sh STAMP FILE...
set -eu
stamp=$1
shift
for f in "$@"; do
  if [ ! -f "$f" ]; then
    echo "stamp.sh: missing input $f" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
# Only the content counts, in the order given, so a checkout at another path
# keeps its stamps.
new=$(for f in "$@"; do sha256sum < "$f"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
