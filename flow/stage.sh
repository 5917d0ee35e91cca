#!/usr/bin/env bash
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

hash=$( { for file in "${inputs[@]}"; do
            echo "$file"
            cat "$file"
          done
          echo "$*"; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp" .sha): inputs unchanged, keeping $output"
  exit 0
fi

rm -f "$stamp" "$output"
start=$(date +%s)
"$@"
echo "$(basename "$stamp" .sha): $(( $(date +%s) - start )) s"
test -f "$output"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
