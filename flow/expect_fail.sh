#!/usr/bin/env bash
set -uo pipefail

expected=$1
shift 2
output=$("$@" 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)|CHECK"

missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" <<< "$output"; then
    echo "MISSING expected failure: $line"
    missing=1
  fi
done < "$expected"

if [ $status -eq 0 ]; then
  echo "EXPECTED FAILURE NOT SEEN: the check passed on $expected's input"
  exit 1
fi
if [ $missing -ne 0 ]; then
  exit 1
fi
echo "EXPECTED FAILURE SEEN: every line of $expected was reported"
