#!/usr/bin/env bash
# Build the chip testbench once and run every plusargs entry
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-${BUILD:-build}/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=8.333
runs=("+test=workload" "+test=mbist" "+test=resets +verilator+rand+reset+2 +verilator+seed+7" "+test=spi"
      "+test=fields" "+test=fifo" "+test=overrun" "+test=startup" "+test=dim" "+test=solver" "+test=format"
      "+test=jtag")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

cd "$root"
mkdir -p "$build"

# Build
echo "bench: building in $build"
rtl=$(ls rtl/*.sv | grep -v -e rtl/tcon_pkg.sv)
verilator --binary --timing -j 4 --output-split 4000 --output-split-cfuncs 4000 --top-module tcon_tb -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
  rtl/tcon_pkg.sv $rtl tb/cells/*.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  model/tcon_model_pkg.sv tb/tcon_led_monitor.sv tb/tcon_panel_monitor.sv tb/tcon_tb.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vtcon_tb" ]; then
  grep -E "%Error" "$build/build.log" | head -20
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
