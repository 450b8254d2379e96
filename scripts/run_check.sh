#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: run_check.sh [--step] NAME LOG COMMAND..." >&2
  echo "       run_check.sh --fails NAME WORD LOG COMMAND..." >&2
  exit 2
}

mode=check
if [ "${1:-}" = --step ] || [ "${1:-}" = --fails ]; then
  mode=${1#--}
  shift
fi
[ $# -ge 3 ] || usage
name=$1
shift
if [ "$mode" = fails ]; then
  word=$1
  shift
  [ $# -ge 2 ] || usage
fi
log=$1
shift
mkdir -p "$(dirname "$log")"

"$@" >"$log" 2>&1
status=$?

# PREPARATION STEP
if [ "$mode" = step ]; then
  [ $status -eq 0 ] && exit 0
  if grep -q "^CHECK $name FAIL" "$log"; then
    grep -e "^$name: " -e "^CHECK $name FAIL" "$log" | head -n 20
  else
    tail -n 20 "$log"
    echo "CHECK $name FAIL $(basename "$log" .log) ended with exit $status, see $log"
  fi
  exit 1
fi

# RESULT LINE
result=$(grep "^CHECK $name " "$log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$log"
  result="CHECK $name FAIL no result (exit $status), see $log"
elif [ $status -ne 0 ] && [[ $result == "CHECK $name PASS"* ]]; then
  result="CHECK $name FAIL exit $status after a passing line, see $log"
fi

if [ "$mode" = check ]; then
  if [[ $result == "CHECK $name PASS"* ]]; then
    echo "$result"
    exit 0
  fi
  grep "^$name: " "$log" | head -n 20
  echo "$result"
  exit 1
fi

# SELF-TEST
# The bad input must make the check fail on its own fault, not on a missing
# file or a crash, so the failure or one of its reasons has to name the fault.
if [ $status -ne 0 ] && [[ $result == "CHECK $name FAIL"* ]] &&
  grep -e "^CHECK $name FAIL" -e "^$name: " "$log" | grep -qF -- "$word"; then
  echo "SELFTEST $name PASS fails as it should: ${result#CHECK $name FAIL }"
  grep "^$name: " "$log" | grep -F -- "$word" | head -n 3
  exit 0
fi
grep "^$name: " "$log" | head -n 20
echo "SELFTEST $name FAIL expected a failure naming '$word', got: $result (exit $status)"
exit 1
