#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"
status=0

for name in links pipeline; do
  if ! rumur --threads 4 --output "$out/$name.c" "$root/model/$name.m"; then
    echo "$name: FAIL (model does not translate)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: FAIL (verifier does not compile)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  # a pass needs both the exit code and the verifier's own verdict
  if [ "$rc" -eq 124 ]; then
    echo "$name: FAIL (ran past five minutes, log in $out/$name.log)"
    status=1
  elif grep -q 'hit 0 times' "$out/$name.log"; then
    echo "$name: FAIL (a cover property was never reached)"
    grep 'hit 0 times' "$out/$name.log"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL (exit $rc, ${seconds}s, trace in $out/$name.log)"
    grep -m 1 -E 'error|Error' "$out/$name.log"
    status=1
  else
    echo "$name: PASS (${seconds}s, $summary)"
  fi
done

exit $status
