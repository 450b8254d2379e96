#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and prints the tally.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps+=("$step")
    tail -n 40 "$log_dir/$step.log"
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
done

[ ${#failed_steps[@]} -eq 0 ] || echo "failed: ${failed_steps[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
