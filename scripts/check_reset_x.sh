#!/usr/bin/env bash
set -u
log=$1
shift
"$@" > "$log" 2>&1
status=$?

grep -E '^(ERROR|FATAL|Error|%Error)|^traffic:|^RESET ' "$log" | head -40
if [ "$status" -eq 124 ]; then
  echo "FAIL: the simulation ran out of time (log $log)"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL: the simulation exited with $status (log $log)"
  exit 1
fi
if ! grep -q '^RESET PASS$' "$log" || grep -q -E '^(ERROR|FATAL)' "$log"; then
  echo "FAIL: the bench gave no pass (log $log)"
  exit 1
fi
echo "PASS: every control output was known after each reset"
