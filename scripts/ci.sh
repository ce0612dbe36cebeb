#!/bin/bash
# Continuous-integration steps

# Run every step, even after a failure, and close with the count.
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci

# Count a finished step
record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $seconds s"
  fi
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - start))
}

# Start a step beside the others, its output in its own log
background() {
  local name=$1
  shift
  echo "== $name: started beside the flow: $*"
  (
    start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
  ) &
}

# Collect a step started beside the others
collect() {
  local name=$1
  echo "== $name: log follows"
  cat "build/ci/$name.log"
  local status=1 seconds=0
  if [ -f "build/ci/$name.status" ]; then
    read -r status seconds < "build/ci/$name.status"
  else
    echo "== $name: ended without a status"
  fi
  record "$name" "$status" "$seconds"
}

# Judge a signoff run by its verdict line
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The benches run beside the flow, which takes most of the time
rm -f build/ci/*.status
step model python3 -m unittest discover -s model/tests
step eco-tree make eco-tree
step fix-tree make fix-tree
step 1g-tree make 1g-tree
background function signoff_step build/ci/function.verdict.log signoff/pickering_pec.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
background eco-function signoff_step build/ci/eco_function.verdict.log signoff/pickering_pec_eco.toml \
  --only design,bench --out build/signoff/ci-eco-function
background fix-function signoff_step build/ci/fix_function.verdict.log signoff/pickering_pec_fix.toml \
  --only design,bench --out build/signoff/ci-fix-function
background 1g-function signoff_step build/ci/1g_function.verdict.log signoff/pickering_pec_1g.toml \
  --only design,bench --out build/signoff/ci-1g-function
background mutant-proofs make mutant-proofs
background fix-proofs make fix-proofs
background 1g-proofs make 1g-proofs
background 1g-unit make 1g-unit
background 1g-early make 1g-early
step flow make ci-flow
wait
collect function
collect eco-function
collect fix-function
collect 1g-function
collect mutant-proofs
collect fix-proofs
collect 1g-proofs
collect 1g-unit
collect 1g-early
step faults make faults

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
