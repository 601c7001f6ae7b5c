#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
threads=2
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)"
    exit 2
  fi
done
mkdir -p "$out"

passed=0
failed=0
for model in stlb_messages stlb_pipeline; do
  log="$out/$model.log"

  # GENERATE AND COMPILE
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       --output "$out/$model.c" "$here/$model.m" > "$out/$model.rumur.log" 2>&1; then
    echo "model: $model FAIL rumur did not generate the verifier, see $out/$model.rumur.log"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread > "$out/$model.cc.log" 2>&1; then
    echo "model: $model FAIL the verifier did not compile, see $out/$model.cc.log"
    failed=$((failed + 1))
    continue
  fi

  # RUN
  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -n 1)

  # The verdict needs a zero exit, the verifier's own pass line and a state count.
  if [ "$rc" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
    echo "model: $model PASS $states states in $seconds s"
    passed=$((passed + 1))
  elif [ "$rc" -eq 124 ]; then
    echo "model: $model FAIL undecided, stopped after $limit s"
    failed=$((failed + 1))
  else
    reason=$(grep -A 2 "error trace for the error" "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m 1 -i "error" "$log" | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason="exit code $rc and no verdict in the log"
    echo "model: $model FAIL $reason, see $log"
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
