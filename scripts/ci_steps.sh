#!/usr/bin/env bash
# Runs chains of CI steps side by side, the steps of each chain in order, and prints the tally.
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [NAME=VALUE]... [--first STEP]... [--old-file FILE]... STEP... [-- STEP...]..." >&2
  exit 2
}

# ARGUMENTS
make_args=()     # passed to the make of every step
first_steps=()   # run alone, before the chains
old_files=()     # built by the first steps and left alone by the chains
chains=()
chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --first) [ $# -ge 2 ] || usage; first_steps+=("$2"); shift ;;
    --old-file) [ $# -ge 2 ] || usage; old_files+=("$2"); shift ;;
    --) [ -z "$chain" ] || chains+=("$chain"); chain="" ;;
    -*) usage ;;
    [A-Za-z_]*=*) make_args+=("$1") ;;
    *) chain+="${chain:+ }$1" ;;
  esac
  shift
done
[ -z "$chain" ] || chains+=("$chain")
[ ${#chains[@]} -gt 0 ] || usage

# STEP NAMES
# Every step writes its own log, so a step may appear only once.
steps=("${first_steps[@]}")
for chain in "${chains[@]}"; do
  read -ra chain_steps <<< "$chain"
  steps+=("${chain_steps[@]}")
done
declare -A listed
for step in "${steps[@]}"; do
  [[ $step =~ ^[A-Za-z0-9_.+-]+$ ]] || { echo "ci_steps: '$step' is no step name" >&2; exit 2; }
  [ -z "${listed[$step]:-}" ] || { echo "ci_steps: $step is listed twice" >&2; exit 2; }
  listed[$step]=1
done

log_dir=build/ci
mkdir -p "$log_dir" || exit 2
started=$(date +%s)

# RUNNING
# Steps report on one pipe, a short line each as they start and end, and only
# the reporter below writes to the terminal, so lines never interleave.
run_step() {
  local step=$1 start result
  shift
  start=$(date +%s)
  echo "start $step"
  if make --no-print-directory "$@" "$step" </dev/null >"$log_dir/$step.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result $step $(( $(date +%s) - start ))"
  [ $result = PASS ]
}

run_all() {
  local step chain args first_passed=1
  for step in "${first_steps[@]}"; do
    run_step "$step" "${make_args[@]}" || first_passed=0
  done

  # A file named by --old-file is taken as it stands only once the first steps
  # have built it. After a failure, each step that needs it remakes it and
  # fails on its own, rather than pass on a stale copy.
  args=("${make_args[@]}")
  if [ $first_passed -eq 1 ]; then
    for file in "${old_files[@]}"; do args+=("--old-file=$file"); done
  elif [ ${#old_files[@]} -gt 0 ]; then
    echo "note a first step failed, so the chains remake ${old_files[*]} themselves"
  fi

  # A failed step does not end its chain. The steps after it still run, which
  # keeps the tally whole, and one that needs the failed step's output fails on
  # its own.
  for chain in "${chains[@]}"; do
    read -ra chain_steps <<< "$chain"
    (for step in "${chain_steps[@]}"; do run_step "$step" "${args[@]}"; done) &
  done
  wait
}

# REPORT
report() {
  local kind rest step seconds width=4 passed=0 failed=0 failed_steps=()
  declare -A result wall
  while read -r kind rest; do
    step=${rest%% *}
    seconds=${rest##* }
    case $kind in
      start) echo "start $step" ;;
      note) echo "$rest" ;;
      PASS) result[$step]=PASS; wall[$step]=$seconds; echo "PASS $step ($seconds s)" ;;
      FAIL)
        result[$step]=FAIL
        wall[$step]=$seconds
        echo "FAIL $step ($seconds s)"
        tail -n 40 "$log_dir/$step.log" | sed "s/^/$step | /"
        ;;
      *) echo "ci_steps: unread event '$kind $rest'" ;;
    esac
  done

  for step in "${steps[@]}"; do
    [ ${#step} -le $width ] || width=${#step}
  done
  echo
  printf "%-${width}s  %-6s  %s\n" step result "wall time"
  for step in "${steps[@]}"; do
    if [ "${result[$step]:-}" = PASS ]; then
      passed=$((passed + 1))
      printf "%-${width}s  %-6s  %7s s\n" "$step" PASS "${wall[$step]}"
    elif [ -n "${result[$step]:-}" ]; then
      failed=$((failed + 1))
      failed_steps+=("$step")
      printf "%-${width}s  %-6s  %7s s\n" "$step" FAIL "${wall[$step]}"
    else
      failed=$((failed + 1))
      failed_steps+=("$step")
      printf "%-${width}s  %-6s  %9s\n" "$step" FAIL "no result"
    fi
  done
  echo "total wall time $(( $(date +%s) - started )) s"
  [ ${#failed_steps[@]} -eq 0 ] || echo "failed: ${failed_steps[*]}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

run_all | report
