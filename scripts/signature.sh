#!/bin/sh
# usage: signature.sh STAMP [FILE..] [-- WORD..]
# Writes the SHA-256 of the files' contents and of the words into STAMP, and
# leaves STAMP alone when they are unchanged, so make rebuilds a stage only
# when the content of its inputs changes.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# each run writes its own temporary file and renames it into place, because
# two makes that share one temporary file interleave their lines and leave a
# stamp that matches no input
temporary=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$temporary"' EXIT
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "signature.sh: missing input $1" >&2
    exit 1
  fi
  printf '%s  %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$temporary"
  shift
done
if [ $# -gt 0 ]; then
  shift
  printf 'words %s\n' "$*" >> "$temporary"
fi
if ! { [ -f "$stamp" ] && cmp -s "$stamp" "$temporary"; }; then
  chmod 644 "$temporary"
  mv -f "$temporary" "$stamp"
fi
