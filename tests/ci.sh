#!/usr/bin/env bash
# Landing checks, in the order of their cost. Each step is counted, and a
# failed step does not stop the ones after it.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - started)) s"
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL, all of
# which exit 0.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 4 --out "build/signoff/ci_$name"
}

signoff_step function_spray_core signoff/spray_core.toml --only lock,design,bench
signoff_step function_hiiumaa signoff/hiiumaa.toml --only lock,design,bench
signoff_step coverage_spray_core signoff/spray_core.toml --only coverage
signoff_step coverage_hiiumaa signoff/hiiumaa.toml --only coverage
step mutants_spray_core signoff run signoff/spray_core.toml --only mutants -j 12 --out build/signoff/ci_mutants_spray_core
step mutants_hiiumaa signoff run signoff/hiiumaa.toml --only mutants -j 12 --out build/signoff/ci_mutants_hiiumaa
step pll_views openroad -no_init -exit tests/views/check_pll_views.tcl
step fourstate bash tests/fourstate/run.sh --seed 5
step formal make formal
step reg_port_bench make reg-port-bench
step reg_port_bench_negative make reg-port-bench-negative
step flow_spray_core make ci-flow
signoff_step early_spray_core signoff/spray_core.toml --early build/spray_core/5_place.odb
step abstract_spray_core make abstract-spray_core
step synth_hiiumaa make synth-hiiumaa
signoff_step early_hiiumaa signoff/hiiumaa.toml --early build/hiiumaa/1_synth.v

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
