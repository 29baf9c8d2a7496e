#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks, one line each and a count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# Each step runs with its log in build/ci and counts once
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# A signoff run passes only on its own verdict line
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -1 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

export -f signoff_step

# Function: RTL, bench, coverage and mutants on the engine; the partition stands in it
step engine-function bash -c 'signoff_step build/ci/engine-function.out signoff/fse_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-engine-function'
step subtable-function bash -c 'signoff_step build/ci/subtable-function.out signoff/fse_subtable.toml --only lock,design,bench --out build/signoff/ci-subtable-function'

# Result lane timing at the partition ports, which the sign-off's bench may not read
step bench-lanes make -f tb/bench.mk bench-lanes bench-lanes-selftest

# Core reset against the reset stations, the proof of the reset cut in the SDC
step bench-reset make -f tb/bench.mk bench bench-reset-selftest

# Partition flow through global placement, with its own checks
step subtable-flow make ci-subtable

# Constraints and taps before routing, every level
step subtable-early bash -c 'signoff_step build/ci/subtable-early.out signoff/fse_subtable.toml --early build/fse_subtable/pdn.odb --out build/signoff/ci-subtable-early'
step engine-synth make engine-synth
step engine-early bash -c 'signoff_step build/ci/engine-early.out signoff/fse_engine.toml --early build/fse_engine/synth.v --out build/signoff/ci-engine-early'

# Floorplan, scan, Vt and reset rules, each with its self-test
step own-checks make checks-ci

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
