#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: flow/check/verdict.sh NAME LOG COMMAND..." >&2
  exit 2
fi
name=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
timeout --kill-after=60 "${CHECK_TIMEOUT:-3600}" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "FAIL $name: timed out after ${CHECK_TIMEOUT:-3600} s, see $log"
  exit 1
fi

# A check passes only on a single PASS line of its own and a clean exit, so a crash or a missing verdict fails.
verdicts=$(grep -E "^(PASS|FAIL) $name:" "$log")
count=$(printf '%s' "$verdicts" | grep -c .)
if [ "$count" -eq 0 ]; then
  echo "FAIL $name: no verdict (exit status $status), see $log"
  tail -n 5 "$log" | sed 's/^/  /'
  exit 1
fi
if [ "$count" -gt 1 ]; then
  echo "FAIL $name: $count verdict lines, see $log"
  exit 1
fi
echo "$verdicts"
if [[ $verdicts == FAIL* ]]; then
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL $name: exit status $status after its verdict, see $log"
  exit 1
fi
