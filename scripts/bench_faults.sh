#!/usr/bin/env bash
# Planted faults against the chip testbench at a fast core clock
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}/faults
period=${PERIOD_NS:-6.667}
threads=${THREADS:-4}

# One fault a line, fields split by tabs: name, run, file in the copy, sed edit, message of the
# failing check (an extended regular expression). A list file given as the argument replaces these.
read -r -d '' builtin <<'EOF'
watchdog one unit late	+test=fields	rtl/frame_ctrl.sv	s/(watchdog_units >= vsync_timeout)/(watchdog_units > vsync_timeout)/	ERROR led: blank transfer after video loss
blank transfer not latched	+test=jtag	rtl/led_link.sv	s/if (blank || latch_seen || led_latch_req) begin/if (latch_seen || led_latch_req) begin/	ERROR led: blank transfer after rst_n from .*no latch within one led_clk period
least field 128 cycles long	+test=overrun	rtl/frame_ctrl.sv	s/(field_age >= MIN_FIELD)/(field_age >= MIN_FIELD + 15'd128)/	ERROR: overrun, short fields: FLAGS
TRST leaves MBIST running	+test=mbist	rtl/jtag_tap.sv	s/assign mbist_stop = stop_pulse || !jtag_trst_n;/assign mbist_stop = stop_pulse;/	ERROR: MBIST not stopped with DONE after TRST
ID reads 0 during MBIST	+test=mbist	rtl/regs.sv	s/4'h0: register_value = ID_VALUE;/4'h0: register_value = mbist_active ? 32'd0 : ID_VALUE;/	ERROR: ID during MBIST read 00000000
window dx = 0 column not loaded at a zone row start	+test=dense	rtl/solver_mac.sv	s/window\[r\]\[2\] <= row_column0\[r\];/window[r][3] <= row_column0[r];/	ERROR led: LED frame of field .* no transfer matching the model
EOF
if [ $# -gt 0 ]; then
  if ! list=$(cat "$1"); then
    echo "faults: no fault list $1"
    exit 1
  fi
else
  list=$builtin
fi
mapfile -t faults < <(printf '%s\n' "$list" | grep -v -e '^#' -e '^$')
if [ ${#faults[@]} -eq 0 ]; then
  echo "faults: the list is empty"
  exit 1
fi

# Share the threads among the builds, which run side by side
jobs=$(( threads / ${#faults[@]} ))
[ $jobs -lt 1 ] && jobs=1
echo "faults: ${#faults[@]} faults at a clk period of $period ns in $build, $jobs build jobs each"
mkdir -p "$build"

# Copy the sources and plant each fault
planted=()
for index in "${!faults[@]}"; do
  IFS=$'\t' read -r name run file edit message <<< "${faults[$index]}"
  copy=$build/$index
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$root/design.json" "$copy/"
  if [ -z "$message" ] || [ ! -f "$copy/$file" ]; then
    echo "fault $index ($name): bad entry, no file $file or no message"
    planted+=(0)
    continue
  fi
  sed -i "$edit" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "fault $index ($name): the edit changes nothing in $file"
    planted+=(0)
    continue
  fi
  echo "fault $index ($name): planted in $file, $(diff "$root/$file" "$copy/$file" | grep -c '^>') lines changed"
  planted+=(1)
done

# Build and run each planted fault
for index in "${!faults[@]}"; do
  [ "${planted[$index]}" = 1 ] || continue
  IFS=$'\t' read -r name run file edit message <<< "${faults[$index]}"
  copy=$build/$index
  # shellcheck disable=SC2086
  BENCH_SOURCES=$copy BENCH_BUILD=$copy/bench THREADS=$jobs PERIOD_NS=$period \
    "$root/scripts/run_bench.sh" $run > "$copy/bench.log" 2>&1 &
done
wait

# Judge each: the run must fail with the message of its check
caught=0
missed=0
for index in "${!faults[@]}"; do
  IFS=$'\t' read -r name run file edit message <<< "${faults[$index]}"
  copy=$build/$index
  if [ "${planted[$index]}" != 1 ]; then
    echo "fault $index ($name): NOT CAUGHT, nothing was planted"
    missed=$((missed + 1))
    continue
  fi
  if grep -q "bench: build failed" "$copy/bench.log" || [ ! -x "$copy/bench/obj/Vtcon_tb" ]; then
    echo "fault $index ($name): NOT CAUGHT, the build failed (see $copy/bench/build.log)"
    missed=$((missed + 1))
    continue
  fi
  label=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$copy/bench/${label//[^A-Za-z0-9=,_]/_}.log"
  result=$(awk -v label="$label" '$1 == label {print $2}' "$copy/bench.log")
  if [ "$result" = FAIL ] && grep -q -E -e "$message" "$log"; then
    echo "fault $index ($name): caught by $run: $(grep -m1 -E -e "$message" "$log" | cut -c1-150)"
    caught=$((caught + 1))
  else
    echo "fault $index ($name): NOT CAUGHT, $run ${result:-did not run}, no line matching \"$message\" in $log"
    missed=$((missed + 1))
  fi
done
echo "$caught caught, $missed not caught"
[ $missed -eq 0 ]
