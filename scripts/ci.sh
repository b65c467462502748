#!/usr/bin/env bash
# every step runs even after a failure, and the last line counts them
set -u
cd "$(dirname "$0")/.."

steps=(
  "signoff-design-ime_channel"
  "signoff-design-ime_top"
  "signoff-mutants-ime_top"
  "place-ime_channel"
  "equiv-ime_channel"
  "early-ime_channel"
  "early-ime_top"
  "check-floorplan"
)

passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    result=passed
    passed=$((passed + 1))
  else
    result=failed
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "=== $step $result in $(( $(date +%s) - start )) s"
done

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
