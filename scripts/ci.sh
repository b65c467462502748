#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# lanes side by side, the steps of a lane in turn even after a failure
lanes=(
  "signoff-design-ime_top"
  "signoff-design-ime_channel unit-tests check-fault-models"
  "signoff-mutants-ime_top"
  # the stand-in has a step of its own before early-ime_top, as the top's synthesis looks for its views only when make starts
  "place-ime_channel equiv-ime_channel early-ime_channel check-floorplan standin-ime_channel early-ime_top"
)

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

run_lane() {
  for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
      result=passed
    else
      result=failed
    fi
    echo "$result" > "$logs/$step.result"
    echo "=== $step $result in $(( $(date +%s) - start )) s"
  done
}

for lane in "${lanes[@]}"; do
  run_lane $lane &
done
wait

# a step without a result did not run, and counts as failed
passed=0
failures=()
for step in ${lanes[*]}; do
  if [[ $(cat "$logs/$step.result" 2>/dev/null) == passed ]]; then
    passed=$((passed + 1))
  else
    failures+=("$step")
  fi
done

for step in "${failures[@]}"; do
  echo "=== end of $logs/$step.log"
  tail -n 20 "$logs/$step.log" 2>/dev/null
done
if ((${#failures[@]})); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed"
((${#failures[@]} == 0))
