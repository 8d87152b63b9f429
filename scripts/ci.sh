#!/usr/bin/env bash
# Checks that every landing must pass, in the order of the data flow
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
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
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes only on its PARTIAL or OPEN verdict line.
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$jobs" --out "$out" "$@" 2>&1 | tee "$out.log"
  grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS) ' "$out.log"
}

cases_current() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --out build/ci/cases && diff -r -q tests/cases build/ci/cases
}

mkdir -p build/ci build/signoff

step "reference model self-check" python3 model/test_model.py
step "bench cases match their generator" cases_current
step "sign-off function checks" signoff_step signoff/eggshell_cpr.toml build/signoff/ci_function \
  --only lock,design,bench,coverage,mutants
step "ECO sources patched and their cases generated from the patched model" make eco-source
step "reference model self-check of the ECO" python3 build/eco/model/test_model.py
step "search unit testbench of the ECO, with its deliberately broken copies" make ECO=1 check-search-unit
step "sign-off function checks of the ECO" signoff_step signoff/eggshell_cpr_eco.toml build/signoff/ci_eco_function \
  --only lock,design,bench,mutants
step "power breakdown script on a made-up sign-off folder and its broken copies" python3 scripts/test_power_breakdown.py
step "sign-off lock and configuration of the power recovery" signoff_step signoff/eggshell_cpr_power.toml \
  build/signoff/ci_power_lock --only lock
step "IR breakdown script on a made-up ir folder and its broken copies" python3 scripts/test_ir_breakdown.py
step "sign-off lock and configuration of the supply grid change" signoff_step signoff/eggshell_cpr_grid.toml \
  build/signoff/ci_grid_lock --only lock
step "synthesis" make synth
step "layout through placement and its checks" make ci-place
step "equivalence of the placed netlist" make equiv-place
step "SLVT share of the synthesized netlist" make check-slvt-synth
step "four-state run with no unknown control output after reset" make check-xprop
step "scan shift and capture through every chain of the placed netlist" make check-scan
step "sign-off early checks on the placed design" signoff_step signoff/eggshell_cpr.toml build/signoff/ci_early --early build/eggshell_cpr/3_3_place.def
step "sign-off lock and configuration of the compact derivative" signoff_step signoff/eggshell_cpr_compact.toml \
  build/signoff/ci_compact_lock --only lock
step "synthesis of the compact derivative" make COMPACT=1 synth
step "compact derivative's layout through placement and its floorplan check" make COMPACT=1 check-floorplan

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
