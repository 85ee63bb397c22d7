#!/bin/sh
set -eu

if [ $# -lt 1 ]; then
  echo "usage: stamp.sh STAMP FILE... [-- WORD...]" >&2
  exit 2
fi

stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
if [ $# -gt 0 ]; then
  shift
fi

for file in $files; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file for $stamp" >&2
    exit 1
  fi
done

hash=$({ if [ -n "$files" ]; then sha256sum $files; fi; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"

# The stamp keeps its date while the hash holds, so make rebuilds on content alone.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
