#!/bin/sh
# Stage input hash
# Usage: stamp.sh STAMP FILE... [-- TEXT...]
# Rewrites STAMP only when the hash of the files' contents and the texts
# changes, so that make reruns a stage on a change of content, never of date.
stamp=$1
shift
list=$(mktemp)
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ -f "$1" ]; then
    sha256sum "$1" >> "$list"
  else
    echo "missing $1" >> "$list"
  fi
  shift
done
[ "$1" = "--" ] && shift
for text in "$@"; do
  echo "$text" >> "$list"
done
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$list" "$stamp"; then
  rm -f "$list"
else
  mv "$list" "$stamp"
  echo "inputs changed: $stamp"
fi
