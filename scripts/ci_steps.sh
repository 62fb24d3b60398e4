#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and prints one
# closing line with the counts; the exit code is non-zero if any step failed.
set -uo pipefail

passed=0
failed=0
failures=()

while IFS= read -r line; do
  [[ -z "$line" || "$line" == \#* ]] && continue
  name="${line%%:*}"
  command="${line#*:}"
  echo "=== $name: $command"
  start=$(date +%s)
  if bash -c "$command"; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
done < "${1:?steps file}"

if (( failed > 0 )); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
(( failed == 0 ))
