#!/bin/bash
# Hand-off views read back

# Usage: views.sh OUTPUT_FOLDER VIEWS_FOLDER
set -uo pipefail
out=$1
views=$2
design=pickering_pec

fail() {
  echo "FAIL: views: $*"
  exit 1
}

# Inputs
for tool in openroad tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PYTHON_EXE:-}" ] && [ -x "$PYTHON_EXE" ] || fail "PYTHON_EXE does not name a Python with the klayout module"
[ -d "$views" ] || fail "the views folder $views is missing"
for file in $design.gds $design.def $design.v $design.lef scan_chains.tsv \
  ${design}_{ss,tt,ff}.lib ${design}_{ss,tt,ff}_early.lib ${design}_{ss,tt,ff}.spef ${design}_{func,shift}.sdc; do
  [ -s "$views/$file" ] || fail "$views/$file is missing or empty"
done
mkdir -p "$out"
echo "views in $views, reports in $out"

# Run one reading session, which must end with its own verdict
run() {
  local name=$1
  shift
  echo "== $name"
  timeout 1800 "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -vE "^\[(INFO|WARNING) ODB-0(227|394)\]|^\[INFO ODB-01[23][0-9]\]" "$out/$name.log"
  [ $status -eq 124 ] && fail "$name ran past half an hour"
  if [ $status -ne 0 ] || ! tail -1 "$out/$name.log" | grep -q "^PASS: views"; then
    grep -q "^FAIL" "$out/$name.log" || echo "FAIL: views: $name stopped with status $status; see $out/$name.log"
    exit 1
  fi
}
session=(env VIEWS_DIR="$views" OUT="$out" openroad -no_init -no_splash -exit -threads 2)

# Read each view once
run lef "${session[@]}" scripts/signoff/views_lef.tcl
run netlist "${session[@]}" scripts/signoff/views_netlist.tcl
run liberty "${session[@]}" scripts/signoff/views_liberty.tcl
run def "${session[@]}" scripts/signoff/views_def.tcl
empty_allowed=$(echo 'source flow/settings.tcl; puts $gds_allow_empty' | tclsh) || fail "cannot read the GDS settings"
run gds "$PYTHON_EXE" scripts/signoff/views_gds.py $design "$views/$design.gds" "$views/$design.lef" "$empty_allowed"
run ss.func env CORNER=ss MODE=func "${session[@]}" scripts/signoff/views_timing.tcl
run tt.shift env CORNER=tt MODE=shift "${session[@]}" scripts/signoff/views_timing.tcl
run ff.func env CORNER=ff MODE=func "${session[@]}" scripts/signoff/views_timing.tcl

echo "PASS: views: GDS, DEF, LEF, netlist, chain list, late and early Liberty at SS, TT and FF, SPEF at SS, TT and FF, and the func and shift constraints read back"
