#!/bin/bash
# Release 1.2 proofs

# Proves the EVT_DROPPED count path, the event queue's drops and the APB
# completer's transfers on the units of an RTL folder, by default the fix
# tree's. Every proof and cover must end in a PASS from its engine; a
# counterexample, an unknown result, a time-out or a missing line counts as
# a failure.
set -u
rtl=${1:-build/pickering_pec_fix/tree/rtl}
work=${2:-build/fix_proofs}
limit=300
proofs=eco/fix/proofs
gate_model=tests/mutants/clock_gate_formal.sv
passed=0
failed=0
failures=()

for tool in sby yosys yosys-smtbmc z3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAILED: $tool is not installed"
    exit 1
  fi
done
if [ ! -d "$rtl" ]; then
  echo "FAILED: no RTL folder $rtl"
  exit 1
fi
echo "proving the units of $rtl in $work"

pass() {
  passed=$((passed + 1))
  echo "== $1: passed in $2 s"
}

fail() {
  failed=$((failed + 1))
  failures+=("$1")
  echo "FAILED: $1: $2"
}

# Run one task of an SBY file in its own folder; PASS only with the engine's own PASS
# At most two solvers run at once (base case and induction).
prove() {
  local name=$1 task=$2
  shift 2
  local dir=$work/$name
  local log=$dir/$task.log
  local start=$SECONDS
  echo "== $name $task: running"
  rm -rf "$dir/${name}_$task"
  mkdir -p "$dir"
  local file
  for file in "$proofs/$name.sby" "$proofs/$name.sv" "$gate_model" "$@"; do
    cp "$file" "$dir/" || { fail "$name $task" "missing $file"; return; }
  done
  (cd "$dir" && timeout "$limit" sby -j 2 -f "$name.sby" "$task" > "$task.log" 2>&1)
  local status=$?
  grep -E 'summary: (engine|  failed|  reached|  [a-z_]*\._witness_|unreached|successful|Elapsed clock)|ERROR|DONE' "$log" \
    | sed 's/^SBY [0-9:]* //; s/^/  /'
  if [ $status -eq 124 ]; then
    fail "$name $task" "no result within $limit s"
  elif grep -q 'DONE (UNKNOWN' "$log"; then
    fail "$name $task" "unknown result, see $log"
  elif grep -q 'failed assertion' "$log"; then
    fail "$name $task" "counterexample, see $dir/${name}_$task"
  elif grep -q 'unreached cover' "$log"; then
    fail "$name $task" "cover not reached, see $log"
  elif [ $status -ne 0 ]; then
    fail "$name $task" "sby exit $status, see $log"
  elif ! grep -q 'DONE (PASS, rc=0)' "$log"; then
    fail "$name $task" "no PASS line in $log"
  elif [ "$task" = prove ] && ! grep -q 'successful proof by k-induction' "$log"; then
    fail "$name $task" "no induction proof in $log"
  elif [ "$task" = cover ] && ! grep -q 'returned pass$' "$log"; then
    fail "$name $task" "no cover result in $log"
  else
    pass "$name $task" $((SECONDS - start))
  fi
}

# EVT_DROPPED from any state of the queue and the counter block
drops=("$rtl/pec_asm_events.sv" "$rtl/pec_reg_counters.sv" "$rtl/pec_reg_channel_counts.sv" "$rtl/pec_clock_gate.sv")
prove dropped_count prove "${drops[@]}"
prove dropped_count cover "${drops[@]}"

# Drops of the event queue from reset
queue=("$rtl/pec_asm_events.sv" "$rtl/pec_clock_gate.sv")
prove event_drops prove "${queue[@]}"
prove event_drops cover "${queue[@]}"

# APB completer against a requester with a setup phase of any length
completer=("$rtl/pec_reg_apb.sv" "$rtl/pec_clock_gate.sv")
prove apb_transfer prove "${completer[@]}"
prove apb_transfer cover "${completer[@]}"

echo "fix proofs: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
