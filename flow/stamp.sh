#!/usr/bin/env bash
# Content stamp of a flow stage: stamp.sh STAMP FILE... -- SETTING...
#
# The stamp is rewritten, and so gets a new date, only when the hash of the
# files' names and contents and of the settings differs from the one it holds.
# Make then reruns every stage whose stamp is newer than its output.
set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

hash=$(
  for file in "${files[@]}"; do
    if [ ! -r "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      echo "missing $file"
      continue
    fi
    echo "file $file $(sha256sum <"$file" | cut -d' ' -f1)"
  done
  printf 'setting %s\n' "$@"
)
digest=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(head -n 1 "$stamp")" != "$digest" ]; then
  { echo "$digest"; printf '%s\n' "$hash"; } >"$stamp"
fi
echo "$stamp"
