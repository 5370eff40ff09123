#!/bin/sh
# Write STAMP with a sha256 over the named files' contents and the given
# strings, and leave the file untouched when nothing changed, so that make
# rebuilds on content and not on dates.
# usage: stamp.sh STAMP [-s STRING | FILE]...
set -eu

stamp=$1
shift

list=$(mktemp)
trap 'rm -f "$list" "$stamp.new"' EXIT

while [ $# -gt 0 ]; do
  if [ "$1" = "-s" ]; then
    printf 'string %s\n' "$2" >>"$list"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum <"$1" | cut -d' ' -f1)" "$1" >>"$list"
  shift
done

mkdir -p "$(dirname "$stamp")"
sha256sum <"$list" | cut -d' ' -f1 >"$stamp.new"

if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
  exit 0
fi
mv "$stamp.new" "$stamp"
echo "stamp.sh: $stamp changed"
