#!/usr/bin/env bash
# MBIST March C- through the TAP, clean and with one stuck cell a macro
set -u

check_name=sim_mbist
check_label=MBIST
source "$(dirname "$0")/gatesim_common.sh"

netlist=$variant_results/6_final.v
edit=
out=$gatesim_dir/mbist
macros="0 1 2 3 4 5 6 7 8 9 10"
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --macros) macros=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) fail "unknown option $1 (--netlist FILE, --edit SED, --out DIR, --macros 'INDEX ...', --period NS)" ;;
  esac
done
check_period
say "clk period $period ns"

# Instance of each macro index, in the order of MBIST_STATUS.FAIL
instances=(u_degamma_ram u_stats_ram0 u_stats_ram1 u_coef_ram0 u_coef_ram1 u_iter_ram0 u_iter_ram1
           u_field_ram u_spread_ram u_recip_ram u_panel_ram)

rm -rf "$out"
mkdir -p "$out"
take_netlist "$netlist" "$out/tcon_chip.v" "$edit"
for index in "${!instances[@]}"; do
  count=$(grep -cE "^ *RM_IHPSG13_1P_[0-9x]+_c2_bm_bist .*\.${instances[$index]}\." "$out/tcon_chip.v")
  [ "$count" = 1 ] || fail "macro $index ${instances[$index]}: $count instances in the netlist"
done
say "11 macros found"

# Build the models; fault runs take a renamed copy of the kit's core behind the stuck-cell wrapper
build_cell_models "$out"
need_file "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sed 's/^module SRAM_1P_behavioral_bm_bist\b/module SRAM_1P_behavioral_bm_bist_kit/' \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/sram_core_kit.v"
grep -q '^module SRAM_1P_behavioral_bm_bist_kit' "$out/sram_core_kit.v" || fail "could not rename the SRAM core model"
{
  netlist_model_list "$out"
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$out/tcon_chip.v"
  echo "$root/tb/gate/mbist_tap_tb.sv"
} > "$out/clean.f"
{
  netlist_model_list "$out"
  echo "$out/sram_core_kit.v"
  echo "$root/tests/cases/sram_stuck_cell.v"
  echo "$out/tcon_chip.v"
  echo "$root/tb/gate/mbist_tap_tb.sv"
} > "$out/stuck.f"

passed=0
failed=0
results=()
show_pattern='^(mbist: (ERROR|DONE|.*START|.*stop)|sram: )'

# Run the clean memories
say "clean run, log $out/clean.log"
if run_sim mbist_tap_tb "$out/clean.f" "$out/clean.log" "+period_ns=$period"; then
  passed=$((passed + 1))
  results+=("clean PASS ($sim_seconds s)")
else
  failed=$((failed + 1))
  results+=("clean FAIL")
fi

# Stop a clean run by STOP_REQ and by jtag_trst_n
for stop in request trst; do
  say "clean run stopped by $stop, log $out/stop_$stop.log"
  if run_sim mbist_tap_tb "$out/clean.f" "$out/stop_$stop.log" "+period_ns=$period" "+stop=$stop"; then
    passed=$((passed + 1))
    results+=("stop by $stop PASS ($sim_seconds s)")
  else
    failed=$((failed + 1))
    results+=("stop by $stop FAIL")
  fi
done

# Run one stuck cell in each macro; the degamma macro has 256 words
for index in $macros; do
  [ -n "${instances[$index]:-}" ] || fail "no macro index $index"
  address=$(printf '%03x' $(((37 * index + 5) % 256)))
  bit=$((index + 3))
  value=$((index % 2))
  log="$out/stuck_$index.log"
  say "macro $index ${instances[$index]}: cell 0x$address bit $bit stuck at $value, log $log"
  if run_sim mbist_tap_tb "$out/stuck.f" "$log" "+period_ns=$period" "+stuck_macro=.${instances[$index]}." \
       "+stuck_address=$address" "+stuck_bit=$bit" "+stuck_value=$value" "+expect_macro=$index" \
       "+expect_address=$address"; then
    if grep -q "^sram: .*\.${instances[$index]}\..*stuck at" "$log"; then
      passed=$((passed + 1))
      results+=("macro $index PASS ($sim_seconds s)")
    else
      say "the stuck cell was not placed in ${instances[$index]}"
      failed=$((failed + 1))
      results+=("macro $index FAIL (no fault placed)")
    fi
  else
    failed=$((failed + 1))
    results+=("macro $index FAIL")
  fi
done

say "summary: ${results[*]/%/;}"
say "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "MBIST FAIL"
  exit 1
fi
echo "MBIST PASS"
