#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}


# start the bench checks beside the flow, which runs longest
(
  signoff run signoff/butare_ps.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_function \
    > build/ci/signoff_function.log 2>&1
  echo $? > build/ci/signoff_function.status
) &
function_job=$!

step model_tests python3 -m pytest -q model/test_model.py
step port_monitors scripts/port_monitors.sh
step flow_to_global_place make ci-flow
step detailed_place make place
step signoff_early make early
step floorplan_check make check-floorplan

# collect the bench checks
echo "== signoff lock, design, bench, coverage, mutants"
wait $function_job
status=$(cat build/ci/signoff_function.status 2>/dev/null || echo 1)
grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)' build/ci/signoff_function.log | sed 's/^/   /'
# Require a passed coverage line too, so a run that leaves coverage out fails.
if [ "$status" = 0 ] && grep -q '^SIGNOFF PARTIAL' build/ci/signoff_function.log && ! grep -q '^FAIL' build/ci/signoff_function.log \
    && grep -Eq '^PASS +coverage ' build/ci/signoff_function.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("signoff_function")
  tail -40 build/ci/signoff_function.log | sed 's/^/   | /'
fi

# summarize
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
