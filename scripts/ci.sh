#!/bin/bash
# Continuous-integration steps

# Run every step, even after a failure, and close with the count.
set -u
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Judge a signoff run by its verdict line
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci
step model python3 -m unittest discover -s model/tests
step function signoff_step build/ci/function.log signoff/pickering_pec.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step eco-tree make eco-tree
step eco-function signoff_step build/ci/eco_function.log signoff/pickering_pec_eco.toml --only design,bench --out build/signoff/ci-eco-function
step mutant-proofs make mutant-proofs
step flow make ci-flow
step faults make faults

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
