#!/usr/bin/env bash
# ===========================================================================
# ci.sh : checks run on every landing
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# One check: name, then the command; its log goes to build/ci/NAME.log.
run_check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    return 0
  fi
  echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
  tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
  return 1
}

# ---------------------------------------------------------------------------
# Function: model, bench, coverage, mutants
# ---------------------------------------------------------------------------

function_checks() {
  run_check model python3 -m pytest -q model
  echo $? > "$LOGS/model.rc"
  run_check top_bench signoff run signoff/slough_eq.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci.top
  echo $? > "$LOGS/top_bench.rc"
  run_check part_bench signoff run signoff/eq_part.toml --only lock,design,bench -j 6 --out build/signoff/ci.part
  echo $? > "$LOGS/part_bench.rc"
  run_check fourstate python3 scripts/fourstate.py
  echo $? > "$LOGS/fourstate.rc"
}

# ---------------------------------------------------------------------------
# Layout: partition through placement, early sign-off of both levels
# ---------------------------------------------------------------------------

layout_checks() {
  run_check part_flow make eq_part-ci
  echo $? > "$LOGS/part_flow.rc"
  run_check part_early signoff run signoff/eq_part.toml --early build/flow/eq_part/results/asap7/eq_part/base/3_place.odb --out build/signoff/ci.part.early
  echo $? > "$LOGS/part_early.rc"
  run_check top_synth make slough_eq-synth
  echo $? > "$LOGS/top_synth.rc"
  run_check top_early signoff run signoff/slough_eq.toml --early build/flow/slough_eq/results/asap7/slough_eq/base/1_2_yosys.v --out build/signoff/ci.top.early
  echo $? > "$LOGS/top_early.rc"
}

function_checks &
function_pid=$!
layout_checks &
layout_pid=$!
wait $function_pid $layout_pid

for rc_file in "$LOGS"/*.rc; do
  name=$(basename "$rc_file" .rc)
  if [ "$(cat "$rc_file")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
