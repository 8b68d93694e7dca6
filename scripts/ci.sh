#!/usr/bin/env bash
# Continuous-integration steps, one line each, then the count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Model and generated cases
step model python3 model/acq_model.py --selftest
step cases bash -c 'python3 model/gen_cases.py --out build/ci/cases > /dev/null && diff -r -x checks -x glitch -x README.rst tests/cases build/ci/cases'

# Function: bench on the RTL, coverage and mutants
step function signoff run signoff/pagosa_acq.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Lock and design of the 135 MHz grade, whose bench runs at the 120 MHz grade's period
step function_135 signoff run signoff/pagosa_acq-135.toml --only lock,design --out build/ci/function-135

# The stall bench on the RTL at both grades' periods and against the mutants of REPORT_STALL
step stall_mutants make stall-mutants STALL_MUTANTS=build/ci/stall_mutants

# The top bench at the 135 MHz grade's period, which must also fail on damaged cases
step bench_135 make bench-grade GRADE_BENCH=build/ci/grade_bench
step bench_135_selftest make bench-grade-selftest GRADE_BENCH=build/ci/grade_bench

# Unit benches and the ring delays' proof, which must also fail on a mutant
step unit make unit UNIT=build/ci/unit
step formal make formal FORMAL=build/ci/formal
step formal_selftest make formal-selftest FORMAL=build/ci/formal

# Flow through global placement and scan stitching, then its checks
step flow make gplace
step early signoff run signoff/pagosa_acq.toml --early build/pagosa_acq/4_2_scan.odb --out build/ci/early
step early_135 signoff run signoff/pagosa_acq-135.toml --early build/pagosa_acq/4_2_scan.odb --out build/ci/early-135
step floorplan make check-floorplan PLACED_DB=build/pagosa_acq/4_2_scan.odb
step floorplan_bad make check-floorplan-bad PLACED_DB=build/pagosa_acq/4_2_scan.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
