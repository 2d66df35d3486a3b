#!/usr/bin/env bash
# ==========================================================================
# run_models.sh : build and check the Murphi ordering models
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=$root/build/model
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (apt package rumur for the checker)" >&2
    exit 1
  fi
done

mkdir -p "$out"
failed=0

for name in fcu_messages fcu_pipeline; do
  log=$out/$name.log

  # generate and compile the checker
  rumur --threads "$threads" --deadlock-detection stuttering \
        --pack-state off --colour off \
        --output "$out/$name.c" "$root/model/$name.m"
  gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # an error, a crash or the time limit fails the run
  status=0
  start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  summary=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within ${limit} s (log $log)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -A 2 'error trace for' "$log" | sed -n '3s/^[[:space:]]*//p' || true)
    echo "FAIL $name: exit $status, ${reason:-no verdict} (log $log)"
    failed=1
  else
    echo "PASS $name: $summary, ${seconds} s wall"
  fi
done

exit "$failed"
