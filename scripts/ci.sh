#!/usr/bin/env bash
# ============================================================================
# ci.sh : the checks run at every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
step model python3 -m pytest model -q

# ----------------------------------------------------------------------------
# Lock, design description and bench on both levels
# ----------------------------------------------------------------------------
SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,mutants}
step function-bme_chain signoff run signoff/bme_chain.toml --only "$SIGNOFF_FUNCTION" --out build/signoff/ci-bme_chain
step function-bme_top   signoff run signoff/bme_top.toml   --only "$SIGNOFF_FUNCTION" --out build/signoff/ci-bme_top

# ----------------------------------------------------------------------------
# Chain through global placement, its flow and floorplan checks, and its
# equivalence with the RTL
# ----------------------------------------------------------------------------
step flow-bme_chain  make ci-flow
step equiv-bme_chain make equiv-bme_chain

# ----------------------------------------------------------------------------
# Constraints of every level before routing
# ----------------------------------------------------------------------------
step early-bme_chain signoff run signoff/bme_chain.toml --early build/flow/bme_chain/global.def --out build/signoff/ci-bme_chain-early
step synth-bme_top   make abstract-bme_chain synth-bme_top
step early-bme_top   signoff run signoff/bme_top.toml --early build/flow/bme_top/synth.v --out build/signoff/ci-bme_top-early

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
step reset-sim make reset-sim

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
