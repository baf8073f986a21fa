#!/bin/sh
# Rewrites the stamp only when the content of its inputs changes, so that make reruns a stage
# on changed content and not on the dates of a fresh checkout.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$( (echo "LANES=$LANES"; sha256sum "$@") | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
