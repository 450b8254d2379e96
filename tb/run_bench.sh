#!/usr/bin/env bash
# Usage: tb/run_bench.sh LOG_DIR COMMAND...
set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"

design=${BENCH_DESIGN:-design.json}
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$log_dir/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
  read -ra args <<< "$run"
  "$@" "${args[@]}" "+period_ns=$period" > "$log" 2>&1

  # Verilator adds its report lines, which start with "- ", after the bench's own
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    grep -m 5 "^ERROR" "$log"
  fi
  echo "$result $run ($log)"
done

echo "runs took $(echo "$(date +%s.%N) - $start" | bc) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
