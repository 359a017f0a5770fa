#!/bin/sh
# Content stamp for a flow stage

# Rewrite the stamp only when a file's content or a setting after -- changes, so that make redoes a stage
# after a change of content and never after a change of date alone.
stamp=$1
shift
next=$stamp.next
: > "$next"
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    break
  fi
  if [ -f "$1" ]; then
    sha256sum "$1" >> "$next"
  else
    echo "missing $1" >> "$next"
  fi
  shift
done
for setting in "$@"; do
  echo "setting $setting" >> "$next"
done
if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv -f "$next" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
