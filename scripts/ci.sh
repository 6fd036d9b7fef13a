#!/usr/bin/env bash
# Continuous integration: bench, function checks, flow to placement, equivalence, early checks
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-8}
build=${BUILD:-build}
export BUILD=$build
passed=0
failed=0
failures=()

# Run one step, print its verdict and keep going
step() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Judge a sign-off run by its verdict line
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@"; status=$?; exit $status' _ "$@"
}

mkdir -p "$build/ci"

# Testbench on RTL
step bench scripts/run_bench.sh

# Function checks of the sign-off: lock, design, bench, coverage, mutants
signoff_step function signoff/tcon.toml -D build="$build" --only lock,design,bench,coverage,mutants \
  --out "$build/signoff/ci-function" -j "$threads"

# Synthesis, the flow through placement and the placed design gate
step synth make -f tools/tools.mk synth THREADS="$threads"
step place make -f flow/flow.mk place NUM_CORES="$threads"
step place-gate make -f flow/flow.mk place-gate NUM_CORES="$threads"
step floorplan make -f flow/flow.mk check-floorplan

# Equivalence of the placed netlist with the RTL
step placed-netlist make -f flow/flow.mk placed-netlist NUM_CORES="$threads"
step equivalence make -f tools/tools.mk equivalence-placed THREADS="$threads"

# Constraints of every mode against the limits, on the placed design
signoff_step early signoff/tcon.toml -D build="$build" --early "$build/tcon/placed.def" \
  --out "$build/signoff/ci-early" -j "$threads"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
