#!/usr/bin/env bash
set -uo pipefail

step=$1
shift
mkdir -p build/ci/steps

# A step whose input failed is counted as failed, not run again.
if [ "$1" = "--after" ]; then
  before=$2
  shift 2
  if ! grep -q '^passed' build/ci/steps/$before.result 2>/dev/null; then
    echo "FAILED 0" > build/ci/steps/$step.result
    echo "CI step $step FAILED: not run because $before failed"
    exit 0
  fi
fi

start=$(date +%s)
"$@" > build/ci/steps/$step.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  echo "passed $seconds" > build/ci/steps/$step.result
  echo "CI step $step passed in $seconds s"
else
  echo "FAILED $seconds" > build/ci/steps/$step.result
  echo "CI step $step FAILED in $seconds s, last lines of build/ci/steps/$step.log:"
  tail -25 build/ci/steps/$step.log
fi
exit 0
