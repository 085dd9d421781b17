#!/usr/bin/env bash
# Runs the landing checks as groups side by side and prints one closing line.
set -uo pipefail

log_dir=build/checks
rm -rf "$log_dir"
mkdir -p "$log_dir"

# GROUPS
# Each is NAME:CPUS:WORDS. Its targets run in order under taskset on CPUS and
# stop at the first failure. A word VAR=value goes to every make call of the
# group. TARGET@OTHER starts once OTHER, a target of another group, has
# passed, so that no two groups build the same files.
declare -A group_cpus group_words producer
names=()
for group in "$@"; do
  IFS=: read -r name cpus words <<<"$group"
  if [ -z "$name" ] || [ -z "$cpus" ] || [ -z "$words" ]; then
    echo "bad group '$group', expected NAME:CPUS:TARGETS"
    exit 1
  fi
  wanted=0
  for span in ${cpus//,/ }; do
    wanted=$((wanted + ${span#*-} - ${span%-*} + 1))
  done
  if [ "$(taskset -c "$cpus" nproc 2>/dev/null)" != "$wanted" ]; then
    echo "group $name: CPUs $cpus are not all online here ($(nproc) in all)"
    exit 1
  fi
  names+=("$name")
  group_cpus[$name]=$cpus
  group_words[$name]=$words
  for word in $words; do
    [[ $word == *=* ]] || producer[${word%@*}]=$name
  done
done

for name in "${names[@]}"; do
  for word in ${group_words[$name]}; do
    if [[ $word == *@* ]] && [ "${producer[${word#*@}]:-$name}" = "$name" ]; then
      echo "group $name: $word waits for a target that no other group runs"
      exit 1
    fi
  done
done

# Waits for target $2 of another group, for group $1. Fails once that group
# has ended without passing it.
wait_for() {
  local name=$1 other=$2
  echo "[$name] waits for make $other"
  until [ -e "$log_dir/$other.passed" ]; do
    if [ -e "$log_dir/${producer[$other]}.ended" ]; then
      echo "[$name] FAILED: make $other, which this group needs, did not pass"
      return 1
    fi
    sleep 5
  done
}

run_group() {
  local name=$1 word target start
  local settings=() targets=()
  for word in ${group_words[$name]}; do
    if [[ $word == *=* ]]; then
      settings+=("$word")
    else
      targets+=("$word")
    fi
  done
  for word in "${targets[@]}"; do
    target=${word%@*}
    if [[ $word == *@* ]]; then
      wait_for "$name" "${word#*@}" || return 1
    fi
    echo "[$name] make ${settings[*]}${settings[*]:+ }$target on CPUs ${group_cpus[$name]}"
    start=$SECONDS
    if ! taskset -c "${group_cpus[$name]}" make --no-print-directory "${settings[@]}" "$target" \
        >"$log_dir/$target.log" 2>&1; then
      echo "[$name] FAILED: make $target after $(( (SECONDS - start) / 60 )) min (log $log_dir/$target.log)"
      tail -n 40 "$log_dir/$target.log"
      return 1
    fi
    touch "$log_dir/$target.passed"
    echo "[$name] passed: make $target in $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s"
    grep -E "^(PASS|FAIL|PEND|NOTE|OPEN|N/A)  |^SIGNOFF |^check_floorplan " "$log_dir/$target.log" || true
  done
}

# RUN
declare -A pids
for name in "${names[@]}"; do
  ( run_group "$name"; status=$?; touch "$log_dir/$name.ended"; exit $status ) &
  pids[$name]=$!
done

passed=0
failed=0
for name in "${names[@]}"; do
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "all groups ended after $((SECONDS / 60)) min $((SECONDS % 60)) s"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
