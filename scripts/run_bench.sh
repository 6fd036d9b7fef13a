#!/usr/bin/env bash
# Build the chip testbench once and run every plusargs entry
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-${BUILD:-build}/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=${PERIOD_NS:-8.333}
runs=("+test=workload" "+test=mbist" "+test=resets +verilator+rand+reset+2 +verilator+seed+7" "+test=gaps +then=spi"
      "+test=fields" "+test=fifo" "+test=overrun" "+test=startup" "+test=dim" "+test=solver +then=dense" "+test=format"
      "+test=jtag +then=pixblank")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Take rtl, tb and model from BENCH_SOURCES if given, such as a patched copy, and the runs from
# the copy's design.json unless the command line names them
src=
if [ -n "${BENCH_SOURCES:-}" ]; then
  if ! src=$(cd "$BENCH_SOURCES" && pwd); then
    echo "bench: no source folder $BENCH_SOURCES"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "bench: sources from $src"
  if [ $# -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json, sys
for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]: print(args)' "$src/design.json")
    if [ ${#runs[@]} -eq 0 ]; then
      echo "bench: no runs read from $src/design.json"
      echo "0 passed, 1 failed"
      exit 1
    fi
    echo "bench: ${#runs[@]} runs from $src/design.json"
  fi
  src=$src/
fi

cd "$root"
mkdir -p "$build"

# Build with a compile job for each thread
jobs=${THREADS:-4}
echo "bench: building in $build with $jobs jobs, runs at a clk period of $period ns"
rtl=$(ls ${src}rtl/*.sv | grep -v -e "${src}rtl/tcon_pkg.sv")
rm -f "$build/obj/Vtcon_tb"
verilator --cc --exe --main --timing -j "$jobs" --output-groups 0 --output-split 4000 --output-split-cfuncs 4000 --top-module tcon_tb \
  -Mdir "$build/obj" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
  "${src}rtl/tcon_pkg.sv" $rtl ${src}tb/cells/*.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "${src}model/tcon_model_pkg.sv" "${src}tb/tcon_led_monitor.sv" "${src}tb/tcon_panel_monitor.sv" \
  "${src}tb/tcon_tb.sv" \
  > "$build/build.log" 2>&1
# A failed translation leaves the last build's C++ in place, which must not be compiled and run
if [ $? -ne 0 ]; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "bench: translation failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Compile the testbench's main process without optimisation
# Verilator writes the whole initial block of tcon_tb as one coroutine in a file of about 9 MB, which
# the compiler takes some ten minutes to optimise, while the runs spend little time in it. Moving
# its class to the slow list compiles it without -O and leaves the design's classes at -Os.
classes=$build/obj/Vtcon_tb_classes.mk
for file in $(find "$build/obj" -maxdepth 1 -name 'Vtcon_tb_tcon_tb__*.cpp' ! -name '*Slow*' -size +2M); do
  class=$(basename "$file" .cpp)
  sed -i "/^VM_CLASSES_FAST += /,/^\$/{/^  $class \\\\\$/d}" "$classes"
  echo "VM_CLASSES_SLOW += $class" >> "$classes"
  echo "bench: $class ($(( $(stat -c %s "$file") / 1000000 )) MB) compiled without optimisation"
done
make -C "$build/obj" -f Vtcon_tb.mk -j "$jobs" Vtcon_tb >> "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vtcon_tb" ]; then
  grep -E "%Error|error:" "$build/build.log" | head -20
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry, as the sign-off does, with the clock period last
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/Vtcon_tb" $args +period_ns=$period > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  cycles=$(grep -m1 "^FIGURE cycles" "$log" | awk '{print $3}')
  rate=$(echo "scale=0; ${cycles:-0} / $seconds" | bc)
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-16s %s  %6.1f s  %9s clk cycles  %8s cycles/s\n" "$name" "$result" "$seconds" "${cycles:-?}" "$rate"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
