#!/bin/bash
# Timing model against flat timing

# Usage: model_timing.sh OUTPUT_FOLDER VIEWS_FOLDER
set -uo pipefail
out=$1
views=$2

fail() {
  echo "FAIL: model_timing: $*"
  exit 1
}

for tool in openroad tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -d "$views" ] || fail "the views folder $views is missing"
mkdir -p "$out"
rm -f "$out"/{flat,model}_*.tsv "$out/model_timing.rpt"
echo "timing models in $views against the flat netlist with its parasitics"

# One session for each corner and level
for corner in ss tt ff; do
  for level in model flat; do
    log=$out/$corner.$level.log
    echo "== $level at ${corner^^}"
    CORNER=$corner LEVEL=$level VIEWS_DIR=$views OUT=$out \
      timeout 1800 openroad -no_init -no_splash -exit -threads 2 scripts/signoff/model_timing.tcl > "$log" 2>&1
    status=$?
    grep -E "^(Timing|FAIL|PASS|[0-9]+ figures)" "$log"
    [ $status -eq 124 ] && fail "$level at $corner ran past half an hour"
    if [ $status -ne 0 ] || ! tail -1 "$log" | grep -q "^PASS: model_timing $level $corner"; then
      grep -q "^FAIL" "$log" || echo "FAIL: model_timing: $level at $corner stopped with status $status; see $log"
      exit 1
    fi
  done
done

# Compare the levels by port group
tclsh scripts/signoff/model_compare.tcl "$out" ss tt ff
