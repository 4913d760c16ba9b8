#!/usr/bin/env bash
# Murphi model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
status=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$out"

for name in messages pipeline group; do
  echo "model: $name: generating verifier"
  # Size the state set for the message model up front, to avoid rehashing
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
      --set-capacity 1073741824 \
      --output "$out/$name.c" "$here/$name.m"; then
    echo "model: $name: FAIL (rumur)"
    status=1
    continue
  fi

  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      2> "$out/$name.cc.log"; then
    cat "$out/$name.cc.log"
    echo "model: $name: FAIL (compiler)"
    status=1
    continue
  fi

  # Run with a time limit, progress to the log
  echo "model: $name: checking (limit ${limit} s, log $out/$name.log)"
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" \
    | tail -n 1)

  # Report the verdict
  if [ "$code" -eq 124 ]; then
    echo "model: $name: FAIL (time-out after ${seconds} s)"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    grep -E 'failed|Assertion|deadlock' "$out/$name.log" | head -n 5
    echo "model: $name: FAIL (exit $code, ${states:-no summary})"
    status=1
  else
    echo "model: $name: PASS ($states in ${seconds} s)"
  fi
done

exit $status
