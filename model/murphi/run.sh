#!/usr/bin/env bash
# Without arguments, every model must pass. Each argument is a patch that breaks a
# rule in a copy of a model, and that copy must stop with a counterexample.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
threads=2
limit=300

for tool in rumur cc timeout patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)"
    exit 2
  fi
done
mkdir -p "$out"

# Sets verdict to pass, error (a counterexample) or fail, and prints the line for the run.
check() {
  local name=$1 source=$2 dir=$3
  local log="$dir/$name.log"
  verdict=fail

  # GENERATE AND COMPILE
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       --output "$dir/$name.c" "$source" > "$dir/$name.rumur.log" 2>&1; then
    echo "model: $name FAIL rumur did not generate the verifier, see $dir/$name.rumur.log"
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread > "$dir/$name.cc.log" 2>&1; then
    echo "model: $name FAIL the verifier did not compile, see $dir/$name.cc.log"
    return
  fi

  # RUN
  local start rc seconds states reason
  start=$(date +%s)
  timeout "$limit" "$dir/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -n 1)

  # The verdict needs a zero exit, the verifier's own pass line and a state count.
  if [ "$rc" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
    echo "model: $name PASS $states states in $seconds s"
    verdict=pass
  elif [ "$rc" -eq 124 ]; then
    echo "model: $name FAIL undecided, stopped after $limit s"
  else
    reason=$(grep -A 2 "error trace for the error" "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    if [ -n "$reason" ] && [ -n "$states" ]; then
      echo "model: $name COUNTEREXAMPLE $reason after $states states, see $log"
      verdict=error
      return
    fi
    [ -n "$reason" ] || reason=$(grep -m 1 -i "error" "$log" | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason="exit code $rc and no verdict in the log"
    echo "model: $name FAIL $reason, see $log"
  fi
}

passed=0
failed=0

# MODELS
if [ "$#" -eq 0 ]; then
  for model in stlb_messages stlb_pipeline; do
    check "$model" "$here/$model.m" "$out"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
fi

# BROKEN COPIES
for case_patch in "$@"; do
  name=$(basename "$case_patch" .patch)
  dir="$out/$name"
  mkdir -p "$dir"
  model=$(sed -n 's|^+++ b/model/murphi/\([a-z_]*\)\.m.*|\1|p' "$case_patch" | head -n 1)
  if [ -z "$model" ] || ! patch -s -o "$dir/$model.m" "$here/$model.m" "$case_patch" > "$dir/patch.log" 2>&1; then
    echo "model: $name FAIL the patch does not apply to a model, see $dir/patch.log"
    failed=$((failed + 1))
    continue
  fi
  check "$model" "$dir/$model.m" "$dir"
  if [ "$verdict" = error ]; then
    passed=$((passed + 1))
  else
    echo "model: $name FAIL the broken copy gave no counterexample"
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
