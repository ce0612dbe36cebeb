#!/bin/bash
# Mutant proofs

# Each surviving mutant of the sign-off draw is either proved equivalent by an
# SBY miter of the mutated unit against the original, or killed by a test.
# Every proof must end in a PASS from its engine; a failure, a counterexample,
# an unknown result, a time-out or a missing line counts as a failure.
set -u
work=${1:-build/mutant_proofs}
limit=600
mutants=tests/mutants
passed=0
failed=0
failures=()

for tool in sby yosys yosys-abc verilator patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAILED: $tool is not installed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

pass() {
  passed=$((passed + 1))
  echo "== $1: passed in $2 s"
}

fail() {
  failed=$((failed + 1))
  failures+=("$1")
  echo "FAILED: $1: $2"
}

# Write the mutated copy of a unit as module NAME_mutant
mutate() {
  local patch=$1 dir=$2
  local file module
  file=$(sed -n 's|^+++ b/||p' "$patch" | head -1)
  module=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$file" | head -1)
  if [ -z "$file" ] || [ -z "$module" ]; then
    echo "no unit found in $patch"
    return 1
  fi
  patch -s -o - "$file" < "$patch" > "$dir/${module}_mutant.sv" || return 1
  if cmp -s "$file" "$dir/${module}_mutant.sv"; then
    echo "$patch changes nothing"
    return 1
  fi
  sed -i "s/^module $module\b/module ${module}_mutant/" "$dir/${module}_mutant.sv"
  grep -q "^module ${module}_mutant\b" "$dir/${module}_mutant.sv" || return 1
  echo "mutated $file: $(sed -n 1p "$patch")"
}

# Run one SBY proof in its own folder; PASS only with the engine's own PASS
prove() {
  local name=$1
  shift
  local dir=$work/$name
  local start=$SECONDS
  echo "== $name: proving"
  mkdir -p "$dir"
  cp "$mutants/$name.sby" "$@" "$dir/" || { fail "$name" "missing files"; return; }
  if [ -f "$mutants/$name.patch" ]; then
    mutate "$mutants/$name.patch" "$dir" || { fail "$name" "the mutation does not apply"; return; }
  fi
  (cd "$dir" && timeout "$limit" sby -f "$name.sby" > sby.log 2>&1)
  local status=$?
  grep -E 'summary: (engine|  failed|Elapsed clock)|Property proved|ERROR:|DONE' "$dir/sby.log" | sed 's/^/  /'
  if [ $status -eq 124 ]; then
    fail "$name" "no result within $limit s"
  elif [ $status -ne 0 ]; then
    fail "$name" "sby exit $status; see $dir/sby.log"
  elif ! grep -q 'DONE (PASS, rc=0)' "$dir/sby.log" || ! grep -q 'returned PASS' "$dir/sby.log"; then
    fail "$name" "no PASS line in $dir/sby.log"
  else
    pass "$name" $((SECONDS - start))
  fi
}

# Mutant 93: ce of reference bank 2 stuck at 1, then the loader's slots
# that its miter assumes and the lanes' reads that it compares
prove mutant_93 rtl/pec_asm_reference.sv rtl/pec_sram_256x128.sv \
  "$mutants/fakeram_256x128_formal.sv" "$mutants/mutant_93.sv"
prove loader_slots rtl/pec_asm_reference.sv rtl/pec_asm_loader.sv rtl/pec_sram_256x128.sv \
  rtl/pec_clock_gate.sv "$mutants/fakeram_256x128_formal.sv" "$mutants/clock_gate_formal.sv" \
  "$mutants/loader_slots.sv"
prove compare_reads rtl/pec_asm_compare.sv "$mutants/compare_reads.sv"

# Mutant 105: give_up inverted as the load condition of lost_seq, then the
# release unit's behaviour that its miter assumes and the counter block's
# use of lost_seq
prove mutant_105 rtl/pec_trk_table.sv "$mutants/mutant_105.sv"
prove release_busy rtl/pec_trk_release.sv "$mutants/release_busy.sv"
prove counters_lost rtl/pec_reg_counters.sv rtl/pec_clock_gate.sv \
  "$mutants/clock_gate_formal.sv" "$mutants/counters_lost.sv"

# Mutant 11 is not equivalent: the tracker's slot_reuse test must pass on
# the original and fail on the mutant
name=mutant_11
start=$SECONDS
echo "== $name: running the tracker unit test slot_reuse"
tree=$work/$name/tree
mkdir -p "$tree/tb"
cp -r rtl "$tree/"
cp -r tb/models tb/unit "$tree/tb/"
if ! (cd "$tree" && patch -s -p1 < "$OLDPWD/$mutants/$name.patch"); then
  fail "$name" "the mutation does not apply"
else
  make -s -C tb/unit/tracker BUILD="$PWD/$work/$name/original" TESTS=slot_reuse SEEDS= \
    > "$work/$name/original.log" 2>&1
  original=$?
  make -s -C "$tree/tb/unit/tracker" BUILD="$PWD/$work/$name/mutant" TESTS=slot_reuse SEEDS= \
    > "$work/$name/mutant.log" 2>&1
  mutant=$?
  echo "  original: $(grep -E '^slot_reuse:' "$work/$name/original.log" || echo 'no verdict')"
  echo "  mutant:   $(grep -E '^slot_reuse:' "$work/$name/mutant.log" || echo 'no verdict')"
  if [ $original -ne 0 ] || ! grep -q '^slot_reuse: BENCH PASS' "$work/$name/original.log"; then
    fail "$name" "slot_reuse does not pass on the original"
  elif [ $mutant -eq 0 ] || ! grep -q '^slot_reuse: BENCH FAIL' "$work/$name/mutant.log"; then
    fail "$name" "slot_reuse does not kill the mutant"
  else
    pass "$name" $((SECONDS - start))
  fi
fi

echo "mutant proofs: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
