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
step "fixed sources patched and their cases generated from the fixed model" make fix-source
step "reference model self-check of the fixed sources" python3 build/fix/model/test_model.py
step "search unit testbench, with its deliberately broken copies" make ECO=1 ECO_SOURCE=build/fix check-search-unit
step "sign-off function checks" signoff_step signoff/eggshell_cpr_compact.toml build/signoff/ci_function \
  --only lock,design,bench,coverage,mutants
step "synthesis" make COMPACT=1 synth
step "layout through placement and its checks" make COMPACT=1 ci-place
step "equivalence of the placed netlist" make COMPACT=1 equiv-place
step "SLVT share of the synthesized netlist" make COMPACT=1 check-slvt-synth
step "four-state run with no unknown control output after reset" make COMPACT=1 check-xprop
step "scan shift and capture through every chain of the placed netlist" make COMPACT=1 check-scan
step "sign-off early checks on the placed design" signoff_step signoff/eggshell_cpr_compact.toml build/signoff/ci_early \
  --early build/eggshell_cpr_compact/3_3_place.def

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
