#!/bin/bash
# Clock paths of the ECO registers

# Usage: eco_clock_paths.sh OUTPUT DATABASE SPEF [FROZEN_DATABASE]
# Give the frozen layout as DATABASE to trace its own registers alone.
set -uo pipefail
usage="usage: eco_clock_paths.sh OUTPUT DATABASE SPEF [FROZEN_DATABASE]"
output=${1:?$usage}
database=${2:?$usage}
spef=${3:?$usage}
frozen=${4:-build/pickering_pec/route/final.odb}
log=${output%.*}.log
mkdir -p "$(dirname "$output")"
rm -f "$output"

# Leave no report behind a failed run
fail() {
  echo "FAIL: eco_clock_paths: $*"
  rm -f "$output"
  exit 1
}

DATABASE=$database SPEF=$spef FROZEN_DATABASE=$frozen OUTPUT=$output \
  timeout 1800 openroad -no_init -no_splash -exit -threads 4 scripts/eco_clock_paths.tcl > "$log" 2>&1
status=$?
grep -E "^(Tracing|Read|Found|FAIL)" "$log"

# Refuse a SPEF written from another layout
# Its nets that the database lacks are only warned about, and the changed
# nets would then be timed without wires.
if grep -qE "STA-(1648|1650)" "$log"; then
  fail "$spef names nets or pins that $database lacks; see $log"
fi
if [ $status -ne 0 ] || ! tail -1 "$log" | grep -q "^DONE: eco_clock_paths"; then
  grep -q "^FAIL" "$log" || fail "stopped with status $status; see $log"
  rm -f "$output"
  exit 1
fi
cat "$output"
