#!/usr/bin/env bash
# Scan shift simulation of every chain
set -u

check_name=sim_scan
check_label=SCAN
source "$(dirname "$0")/gatesim_common.sh"

netlist=$variant_results/6_final.v
report=$build_root/tcon/scan_chains.rpt
edit=
out=$gatesim_dir/scan
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) fail "unknown option $1 (--netlist FILE, --report FILE, --edit SED, --out DIR, --period NS)" ;;
  esac
done
check_period
say "clk period $period ns, the chains shift on their own 25 MHz clock"

# Take the netlist and the chain report together, since the flow may be rerun meanwhile
rm -rf "$out"
mkdir -p "$out"
need_file "$report"
cp "$report" "$out/scan_chains.rpt"
take_netlist "$netlist" "$out/tcon_chip.v" "$edit"

# Read the chain report
header=$(grep -m 1 '^chains ' "$out/scan_chains.rpt")
chain_count=$(echo "$header" | awk '{print $2}')
flop_count=$(echo "$header" | awk '{print $4}')
[ "$chain_count" = 8 ] || fail "report header '$header' does not give 8 chains"
plusargs=()
total=0
for chain in $(seq 0 7); do
  line=$(grep -E "^chain $chain " "$out/scan_chains.rpt")
  length=$(echo "$line" | sed -n 's/.* length \([0-9][0-9]*\) .*/\1/p')
  scan_in=$(echo "$line" | sed -n 's/.* scan_in \([^ ]*\) .*/\1/p')
  scan_out=$(echo "$line" | sed -n 's/.* scan_out \([^ ]*\) .*/\1/p')
  [ -n "$length" ] || fail "no length for chain $chain in $report"
  [ "$scan_in" = "vid_data[$chain]" ] && [ "$scan_out" = "pnl_data[$chain]" ] \
    || fail "chain $chain runs from '$scan_in' to '$scan_out', not vid_data[$chain] to pnl_data[$chain]"
  for end in head tail; do
    name=$(echo "$line" | sed -n "s/.* $end \([^ ]*\) .*/\1/p" | sed 's/\\\([][]\)/\1/g')
    # Escaped names end in a space, plain ones (the spare flops) come before the pin list
    grep -qF -e "\\$name " -e " $name (" "$out/tcon_chip.v" || fail "chain $chain $end $name is not in the netlist"
  done
  plusargs+=("+length$chain=$length")
  total=$((total + length))
done
[ "$total" = "$flop_count" ] || fail "chain lengths add up to $total, the header gives $flop_count"
scan_cells=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' "$out/tcon_chip.v")
[ "$scan_cells" = "$flop_count" ] || fail "the netlist has $scan_cells scan flops, the report $flop_count"
lockup_count=$(echo "$header" | sed -n 's/.* lockups \([0-9][0-9]*\).*/\1/p')
lockup_cells=$(grep -cE '^ *sg13g2_dllrq_1 scan_lockup_' "$out/tcon_chip.v")
[ "$lockup_cells" = "$lockup_count" ] || fail "the netlist has $lockup_cells lockup latches, the report ${lockup_count:-none}"
say "report: $chain_count chains, $flop_count flops, $lockup_count lockup latches, lengths ${plusargs[*]//+length/}"

# Build the models and the file list
build_cell_models "$out"
{
  netlist_model_list "$out"
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$out/tcon_chip.v"
  echo "$root/tb/gate/scan_shift_tb.sv"
} > "$out/files.f"

# Shift through the TAP's SCAN instruction, with spi_cs_n high and then low
for select in high low; do
  log=$out/sim_cs_$select.log
  say "simulating with spi_cs_n $select, log $log"
  extra=()
  [ $select = low ] && extra=(+spi_cs_low)
  if ! run_sim scan_shift_tb "$out/files.f" "$log" "+period_ns=$period" "${plusargs[@]}" "${extra[@]}"; then
    fail "scan shift failed with spi_cs_n $select"
  fi
  say "spi_cs_n $select: $(grep -c '^scan: chain .* mismatches 0 unknown 0' "$log") of 8 chains intact, simulated in $sim_seconds s"
done
echo "SCAN PASS"
