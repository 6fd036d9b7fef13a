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
# The sign-off's bench, coverage and mutants checks each build the testbench, and each build
# spends about eight minutes compiling one file on one core. A build waits until its share of the
# run's cores (up to four) is free, so in a single run the mutants' build waited for the other two.
# Three runs side by side build at once: bench and coverage on one core each, the mutants on the
# rest, and the layout branch on one core, which is enough for it to finish before the mutants do.
# The mutants' runs take most of the time left, so they get four threads even on a smaller machine.
# Their build keeps one of them busy while the other lanes work, and those lanes finish about when
# the runs start, so below eight threads up to eight processes share the cores for a minute or two.
mutant_threads=$((threads - 4))
[ "$mutant_threads" -ge 4 ] || mutant_threads=4
[ "$mutant_threads" -le "$threads" ] || mutant_threads=$threads
echo "ci: $threads threads: $mutant_threads for the mutants, one each for the bench and coverage checks and the layout branch"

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
    --out "$build/signoff/ci-function" -j 1
}

coverage_lane() {
  signoff_step coverage signoff/tcon.toml -D build="$build" --only coverage \
    --out "$build/signoff/ci-coverage" -j 1
}

mutants_lane() {
  signoff_step mutants signoff/tcon.toml -D build="$build" --only mutants \
    --out "$build/signoff/ci-mutants" -j "$mutant_threads"
}

# Testbench on RTL, then synthesis, the flow through placement, its gate, equivalence and the early checks
layout_lane() {
  step bench env THREADS=1 scripts/run_bench.sh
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
