#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_check() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# The verdict line of a partial sign-off run must say PARTIAL, and any failed check exits non-zero.
signoff_partial() {
  local log="$1"
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

mkdir -p build/ci

run_check model make model-test
run_check four-state make four-state
run_check bench signoff_partial build/ci/bench.log run signoff/psch.toml --only lock,design,bench,mutants,coverage --out build/ci/bench
run_check place make place
run_check early signoff_partial build/ci/early.log run signoff/psch.toml --early build/flow/results/asap7/psch/base/3_3_place_gp.odb --out build/ci/early
run_check floorplan make check-floorplan
run_check vt-share make vt-share

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
