#!/usr/bin/env bash
# Runs the landing checks in order, keeps going after a failure, and ends with a tally.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# verdict FILE: the sign-off run passed, or only left checks out
verdict() {
  tail -1 "$1" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

function_checks() {
  signoff run signoff/alwar_ssq.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/function" \
    | tee "$out/function.verdict"
  verdict "$out/function.verdict"
}

early_checks() {
  signoff run signoff/alwar_ssq.toml --early build/alwar_ssq/place.def -j 8 --out "$out/early" \
    | tee "$out/early.verdict"
  verdict "$out/early.verdict"
}

x16_function_checks() {
  signoff run signoff/alwar_ssq_x16.toml --only lock,design,bench -j 8 --out "$out/x16_function" \
    | tee "$out/x16_function.verdict"
  verdict "$out/x16_function.verdict"
}

x16_early_checks() {
  signoff run signoff/alwar_ssq_x16.toml --early build/alwar_ssq_x16/reset_tree.def -j 8 --out "$out/x16_early" \
    | tee "$out/x16_early.verdict"
  verdict "$out/x16_early.verdict"
}

x16_150_function_checks() {
  signoff run signoff/alwar_ssq_x16_150.toml --only lock,design,bench -j 8 --out "$out/x16_150_function" \
    | tee "$out/x16_150_function.verdict"
  verdict "$out/x16_150_function.verdict"
}

x16_150_early_checks() {
  signoff run signoff/alwar_ssq_x16_150.toml --early build/alwar_ssq_x16_150/reset_tree.def -j 8 \
    --out "$out/x16_150_early" | tee "$out/x16_150_early.verdict"
  verdict "$out/x16_150_early.verdict"
}

step function function_checks
step bench_probes make lanes13
step eco1_arb_pair make eco1-arb-pair eco1-arb-pair-faults
step place make place
step equiv make equiv
step early early_checks
step floorplan make check-floorplan
step floorplan_faults make check-floorplan-cases
step reset_x make xcheck
step reset_x_fault make xcheck-fault
step x16_derived make check-derived
step x16_function x16_function_checks
step x16_place make x16-place
step x16_early x16_early_checks
step x16_150_function x16_150_function_checks
step x16_150_place make x16-150-place
step x16_150_early x16_150_early_checks

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
