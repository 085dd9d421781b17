#!/usr/bin/env bash
# Runs the landing checks as groups side by side and prints one closing line.
set -uo pipefail

log_dir=build/checks
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
declare -A pids

# Each group is a list of make targets run in order, stopping at the first failure.
run_group() {
  local name=$1
  shift
  for target in "$@"; do
    echo "[$name] make $target"
    if ! make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
      echo "[$name] FAILED: make $target (log $log_dir/$target.log)"
      tail -n 40 "$log_dir/$target.log"
      return 1
    fi
    echo "[$name] passed: make $target"
    grep -E "^(PASS|FAIL|OPEN|N/A)  |^SIGNOFF " "$log_dir/$target.log" || true
  done
}

for group in "$@"; do
  name=${group%%:*}
  targets=${group#*:}
  run_group "$name" $targets &
  pids[$name]=$!
done

for name in "${!pids[@]}"; do
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
