#!/usr/bin/env bash
# Continuous integration: bench, function checks, flow to placement, equivalence, early checks
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-$(nproc)}
build=${BUILD:-build}
export BUILD=$build
logs=$build/ci
steps=(function coverage mutants bench synth place place-gate floorplan placed-netlist equivalence early)
mkdir -p "$logs"
rm -f "$logs"/*.verdict

# Split the cores into four lanes
# The sign-off's bench, coverage and mutants checks each build the testbench. Its C++ holds two
# files of about 13 MB, each of which takes one core half an hour or more to compile on a loaded
# machine, and the sign-off stops a build after 60 minutes. With one thread a build compiles the
# two one after the other, so the bench and coverage runs get two threads each, to compile them
# side by side. The layout branch gets two as well, for its own testbench build, and runs on one
# after it. The mutants get the rest, and at least four even on a smaller machine, so below ten
# threads up to ten processes share the cores while the builds run.
mutant_threads=$((threads - 6))
[ "$mutant_threads" -ge 4 ] || mutant_threads=4
[ "$mutant_threads" -le "$threads" ] || mutant_threads=$threads
echo "ci: $threads threads: $mutant_threads for the mutants, two each for the bench and coverage checks and the layout branch"

# Run one step, print its verdict and time, and leave the verdict for the summary
# The lanes print to one terminal, so each message goes out in a single write.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$logs/$name.verdict"
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.verdict"
    printf '%s\n' "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:" \
      "$(tail -n 15 "$log" | sed 's/^/    /')"
  fi
}

# Judge a sign-off run by its exit status
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@"; status=$?; exit $status' _ "$@"
}

# Function checks of the sign-off in three runs: lock, design and bench; coverage; mutants
function_lane() {
  signoff_step function signoff/tcon.toml -D build="$build" --only lock,design,bench \
    --out "$build/signoff/ci-function" -j 2
}

coverage_lane() {
  signoff_step coverage signoff/tcon.toml -D build="$build" --only coverage \
    --out "$build/signoff/ci-coverage" -j 2
}

mutants_lane() {
  signoff_step mutants signoff/tcon.toml -D build="$build" --only mutants \
    --out "$build/signoff/ci-mutants" -j "$mutant_threads"
}

# Testbench on RTL, then synthesis, the flow through placement, its gate, equivalence and the early checks
layout_lane() {
  step bench env THREADS=2 scripts/run_bench.sh
  step synth make -f tools/tools.mk synth THREADS=1
  step place make -f flow/flow.mk place NUM_CORES=1
  step place-gate make -f flow/flow.mk place-gate NUM_CORES=1
  step floorplan make -f flow/flow.mk check-floorplan
  step placed-netlist make -f flow/flow.mk placed-netlist NUM_CORES=1
  step equivalence make -f tools/tools.mk equivalence-placed THREADS=1
  signoff_step early signoff/tcon.toml -D build="$build" --early "$build/tcon/placed.def" \
    --out "$build/signoff/ci-early" -j 1
}

start=$SECONDS
mutants_lane &
function_lane &
coverage_lane &
layout_lane &
wait

# Count the verdicts; a step that left none failed
passed=0
failed=0
failures=()
times=()
for name in "${steps[@]}"; do
  verdict=($(cat "$logs/$name.verdict" 2> /dev/null))
  if [ "${verdict[0]:-}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  times+=("$name ${verdict[1]:-?} s")
done
echo "ci: step times: $(IFS=,; echo "${times[*]}" | sed 's/,/, /g')"
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $((SECONDS - start)) s in all on $threads threads"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
