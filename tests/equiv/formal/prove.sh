#!/bin/bash
# ============================================================================
# prove.sh : open formal engines run on one miter
# ============================================================================
#
# Usage: prove.sh FOLDER EXPECT, with EXPECT proof or difference

set -u

work=$1
expect=$2
here=$(cd "$(dirname "$0")" && pwd)
cpus=${FORMAL_CPUS:-8-11}
depth=${FORMAL_DEPTH:-40}
induction_s=${FORMAL_INDUCTION_S:-1800}
sweep_s=${FORMAL_SWEEP_S:-0}
pdr_s=${FORMAL_PDR_S:-0}

cd "$work" || exit 1
verdict=none

sby_task() {
  local task=$1 wall_s=$2
  sed -e "s/^timeout .*/timeout $wall_s/" -e "s/^induction: depth .*/induction: depth $depth/" \
    "$here/prove.sby" > prove.sby
  rm -rf "prove_$task"
  start=$(date +%s)
  taskset -c "$cpus" sby -f prove.sby "$task" > "sby_$task.log" 2>&1
  grep -h "Trying induction" "sby_$task.log" | tail -1 | sed "s/^SBY *[0-9:]* /formal: /"
  grep -h -E "Temporal induction successful|failed assertion|DONE" "sby_$task.log" | sed "s/^SBY *[0-9:]* /formal: /"
  echo "formal: sby $task: $(( $(date +%s) - start )) s"
  # A failed lemma says only that the invariant is wrong, not that the outputs differ
  if grep -q "DONE (PASS" "sby_$task.log"; then
    verdict=proof
  elif grep -q "DONE (FAIL" "sby_$task.log"; then
    verdict=lemma_failed
    if grep -q "failed assertion formal_miter\.output_" "sby_$task.log"; then
      verdict=difference
    fi
  fi
}

# ----------------------------------------------------------------------------
# k-induction
# ----------------------------------------------------------------------------

if [ "$induction_s" -gt 0 ]; then
  sby_task induction "$induction_s"
fi

# ----------------------------------------------------------------------------
# Register correspondence, then PDR on what is left
# ----------------------------------------------------------------------------

# dprove merges the register pairs that stay equal by induction from the
# shared power-up, so its PDR sees only the cone around the mutated line.
# Interpolation is left out because it spent most of the budget here.
if [ "$verdict" = none ] && [ "$sweep_s" -gt 0 ]; then
  start=$(date +%s)
  taskset -c "$cpus" yosys-abc -c "read_aiger miter.aig; strash; dprove -v -j -A 60 -T $sweep_s" > dprove.log 2>&1
  grep -h -E "Networks are|Latch-corr|Reached timeout" dprove.log | tr -s " " | sed "s/^/formal: dprove: /"
  echo "formal: dprove: $(( $(date +%s) - start )) s"
  if grep -q "Networks are equivalent" dprove.log; then
    verdict=proof
  elif grep -q "Networks are NOT EQUIVALENT" dprove.log; then
    verdict=difference
  fi
fi

# ----------------------------------------------------------------------------
# PDR on the whole miter
# ----------------------------------------------------------------------------

if [ "$verdict" = none ] && [ "$pdr_s" -gt 0 ]; then
  sby_task pdr "$pdr_s"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "formal: $(basename "$work"): $verdict, $expect expected"
[ "$verdict" = "$expect" ]
