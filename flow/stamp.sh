#!/bin/sh
# Usage: flow/stamp.sh STAMP FILE... [-- SETTING...]
# Rewrites STAMP only when the content of the files or the settings changed, so make reruns a stage
# on content and never on dates alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"
: > "$fresh"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sha256sum "$1" >> "$fresh"
  shift
done
if [ "$1" = "--" ]; then
  shift
fi
for setting in "$@"; do
  printf 'setting %s\n' "$setting" >> "$fresh"
done
if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
fi
