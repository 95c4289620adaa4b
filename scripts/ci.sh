#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
mkdir -p build/ci
rm -f build/ci/*.status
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

# wait for a background sign-off run and judge it
# Require a passed coverage line too, so a run that leaves coverage out fails.
collect() {
  local name=$1
  local job=$2
  local log=build/ci/$name.log
  echo "== signoff $3"
  wait "$job"
  local status
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo 1)
  grep -E '^(PASS|N/A|FAIL|OPEN|ERROR|SIGNOFF)' "$log" | sed 's/^/   /'
  if [ "$status" = 0 ] && grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL' "$log" \
      && grep -Eq '^PASS +coverage ' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 "$log" | sed 's/^/   | /'
  fi
}

# start the bench checks beside the flow, which runs longest
(
  signoff run signoff/butare_ps.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_function \
    > build/ci/signoff_function.log 2>&1
  echo $? > build/ci/signoff_function.status
) &
function_job=$!

# apply ECOs 1 to 4 to a copy of the checkout and start its bench checks
# in the copy, where design.json, the bench and its cases are the patched
# ones
step eco4_tree make eco4-tree
(
  cd build/eco4/tree && signoff run signoff/butare_ps_eco4.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$root/build/ci/signoff_eco4_function"
  echo $? > "$root/build/ci/signoff_eco4_function.status"
) > build/ci/signoff_eco4_function.log 2>&1 &
eco4_function_job=$!

step model_tests python3 -m pytest -q model/test_model.py
step port_monitors scripts/port_monitors.sh
step eco4_model_tests python3 -m pytest -q -p no:cacheprovider build/eco4/tree/model/test_model.py
step eco4_port_monitors build/eco4/tree/scripts/port_monitors.sh
step flow_to_global_place make ci-flow
step detailed_place make place
step signoff_early make early
step floorplan_check make check-floorplan

# collect the bench checks
collect signoff_function $function_job "lock, design, bench, coverage, mutants"
collect signoff_eco4_function $eco4_function_job "ECO 4 lock, design, bench, coverage, mutants"

# summarize
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
