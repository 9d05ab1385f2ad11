#!/bin/sh
# Rewrite a stage's input hash only when the inputs' content changed, so make reruns on content, not dates.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  [ -f "$file" ] || { echo "stage_hash: missing input $file" >&2; exit 1; }
done
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
