#!/usr/bin/env bash
# ============================================================================
# ci.sh : the checks run at every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step writes its log and, at its end, a line passed or FAILED
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "--- $name passed in $((SECONDS - start)) s" >> "$logs/$name.log"
    echo passed > "$logs/$name.result"
  else
    echo "--- $name FAILED in $((SECONDS - start)) s" >> "$logs/$name.log"
    echo failed > "$logs/$name.result"
  fi
}

# ----------------------------------------------------------------------------
# First the model's tests, the chain through global placement with its flow
# and floorplan checks, and the views that the top's checks read
# ----------------------------------------------------------------------------
order=(model flow-bme_chain synth-bme_top equiv-bme_chain early-bme_chain early-bme_top reset-sim scan-test
       handoff-script bench-gate axi-gate spare-check)
step model          python3 -m pytest model -q
step flow-bme_chain make ci-flow
step synth-bme_top  make abstract-bme_chain synth-bme_top CHAIN_VIEWS=build/flow/bme_chain

# ----------------------------------------------------------------------------
# Lock, design description, bench, coverage and mutants of both levels, side
# by side
# ----------------------------------------------------------------------------
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
FUNCTION_CORES=${FUNCTION_CORES:-6}
step function-bme_top signoff run signoff/bme_top.toml --only "$FUNCTION_CHECKS" \
  -D chain_views=build/flow/bme_chain -j "$FUNCTION_CORES" --out build/signoff/ci-bme_top &
step function-bme_chain signoff run signoff/bme_chain.toml --only "$FUNCTION_CHECKS" \
  -j "$FUNCTION_CORES" --out build/signoff/ci-bme_chain &

# ----------------------------------------------------------------------------
# Meanwhile: the chain's equivalence with its RTL, the early runs of both
# levels, the four-state reset simulation, the scan harness's own test, the
# test of the hand-off's clock gate script, the AXI reset gate's checker on
# the RTL and on RTL that must fail it, the proof of that gate's rules and
# its failure on bad RTL, and the spare check's tests on the
# partition's global placement
# ----------------------------------------------------------------------------
step equiv-bme_chain make equiv-bme_chain
step early-bme_chain signoff run signoff/bme_chain.toml --early build/flow/bme_chain/stitched.def \
  --out build/signoff/ci-bme_chain-early
step early-bme_top   signoff run signoff/bme_top.toml --early build/flow/bme_top/synth.v \
  -D chain_views=build/flow/bme_chain --out build/signoff/ci-bme_top-early
step reset-sim       make reset-sim
step scan-test       make checks-scan-test
step handoff-script  make handoff-script-test
step bench-gate      make bench-gate-check bench-gate-bad
step axi-gate        make -f tests/axi_gate/axi_gate.mk formal-axi-gate formal-axi-gate-bad
step spare-check     make checks-spares-test checks-spares-bad SPARES_BAD_DEF=build/flow/bme_chain/global.def
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
for name in "${order[@]}" function-bme_top function-bme_chain; do
  echo "=== $name"
  cat "$logs/$name.log"
  if [ "$(cat "$logs/$name.result" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo
for name in "${order[@]}" function-bme_top function-bme_chain; do
  [ "$(cat "$logs/$name.result" 2>/dev/null)" = passed ] || echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
