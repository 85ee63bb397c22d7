#!/bin/sh
set -eu
export LC_ALL=C

if [ $# -ne 3 ]; then
  echo "usage: base_hashes.sh RTL_DIR DEF GDS" >&2
  exit 2
fi

for file in "$2" "$3"; do
  [ -s "$file" ] || { echo "base_hashes: missing $file" >&2; exit 1; }
done

echo "# Written by scripts/base_hashes.sh (make base-hashes) from the base layout and its RTL"
(cd "$1" && sha256sum *.sv | sed 's|  |  rtl/|')
sha256sum "$2" | sed 's|  .*/|  |'
sha256sum "$3" | sed 's|  .*/|  |'
