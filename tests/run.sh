#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/vbe.toml
placed=build/flow/results/asap7/vbe/base/3_3_place_gp.odb
logs=build/test
mkdir -p "$logs"

# The function checks run beside synthesis, which keeps one core busy, and are done before the floorplan starts. The
# flow's databases do not depend on its thread count.
cores=${NUM_CORES:-$(nproc)}
function_jobs=$((cores > 3 ? cores - 2 : 1))
early_jobs=$((cores > 6 ? cores - 5 : 1))

run() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo pass > "$logs/$name.result"
  else
    echo fail > "$logs/$name.result"
  fi
}

rm -f "$logs"/*.result
run function signoff run "$config" --only lock,design,bench,coverage,mutants --out build/signoff/function \
  -j "$function_jobs" &
function_job=$!

# the early run on the global placement, beside the gate and the floorplan check
run place make flow-ci-place NUM_CORES="$cores"
if [ "$(cat "$logs/place.result")" = pass ]; then
  run early signoff run "$config" --early "$placed" --out build/signoff/early -j "$early_jobs" &
  early_job=$!
  run flow make flow-ci NUM_CORES="$cores"
  wait $early_job
else
  for name in flow early; do
    echo fail > "$logs/$name.result"
    echo "not run: the flow did not reach global placement" > "$logs/$name.log"
  done
fi
wait $function_job

passed=0
failed=0
for name in function place flow early; do
  result=$(cat "$logs/$name.result" 2>/dev/null || echo fail)
  echo "== $name: $result"
  tail -n 25 "$logs/$name.log"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
