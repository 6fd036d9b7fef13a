#!/usr/bin/env bash
# Bad-input cases of the project's own checks
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}
export SIM_THREADS=${SIM_THREADS:-4} LAYOUT_CHECK_THREADS=${LAYOUT_CHECK_THREADS:-4}
export PYTHON_EXE=${PYTHON_EXE:-python3}

# Take the layout variant; an ECO keeps the base's placement, so its floorplan cases edit its routed DEF
export LAYOUT_VARIANT=${LAYOUT_VARIANT:-base}
if ! source scripts/layout_variant.sh "$build"; then
  echo "0 passed, 1 failed"
  exit 1
fi
results=$variant_results
if [ "$layout_variant" = base ]; then
  placed=$build/tcon/placed.def
else
  placed=$results/6_final.def
fi
chain_report=$build/tcon/scan_chains.rpt
cases=$build/cases/$layout_variant

# Keep the simulations and their compile cache in the cases folder
export GATESIM_DIR=$cases/gatesim

# Find the kit and the flow's platform
for variable in FLOW_HOME PDK_ROOT; do
  if [ -z "${!variable:-}" ]; then
    echo "cases: $variable is not set"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
platform_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
layout_lefs="$platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef $platform_lef/sg13g2_io.lef $platform_lef/bondpad_70x70.lef"
for size in 256x48 512x16 512x32 512x64; do
  layout_lefs="$layout_lefs $sram_lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef"
done

passed=0
failed=0
misses=()
mkdir -p "$cases"
echo "cases: layout $layout_variant in $results, bad inputs and logs in $cases"

# Make a case's folder and its bad input; a bad input that cannot be made fails the case
# prepare NAME [COMMAND ...]
prepare() {
  local name=$1
  shift
  rm -rf "${cases:?}/$name"
  mkdir -p "$cases/$name"
  [ $# -eq 0 ] && return 0
  if ! "$@" > "$cases/$name/prepare.log" 2>&1; then
    echo "cases: $name: bad input could not be made, last lines of $cases/$name/prepare.log:"
    tail -n 5 "$cases/$name/prepare.log" | sed 's/^/    /'
    failed=$((failed + 1))
    misses+=("$name")
    return 1
  fi
}

# Copy a file through a sed edit, which must change it
edit_copy() {
  local edit=$1 source=$2 target=$3
  [ -f "$source" ] || { echo "missing $source"; return 1; }
  sed -f "$edit" "$source" > "$target" || return 1
  if cmp -s "$source" "$target"; then
    echo "$edit changed nothing in $source"
    return 1
  fi
  diff "$source" "$target" | grep '^[<>]' | cut -c 1-160
}

# Run one check on its bad input; it must fail, and its output must hold every pattern
# run_case NAME BAD_INPUT PATTERN ... -- COMMAND ...
run_case() {
  local name=$1 input=$2
  shift 2
  local patterns=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=$cases/$name/check.log
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local missing=()
  local pattern
  for pattern in "${patterns[@]}"; do
    grep -qE -e "$pattern" "$log" || missing+=("'$pattern'")
  done
  local seconds=$((SECONDS - start))
  if [ $status -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
    echo "cases: $name: $input: expected failure seen (exit $status, $seconds s)"
    passed=$((passed + 1))
    return
  fi
  if [ $status -eq 0 ]; then
    echo "cases: $name: $input: expected failure NOT seen, the check passed ($seconds s); last lines of $log:"
  else
    echo "cases: $name: $input: expected failure NOT seen, exit $status without ${missing[*]} ($seconds s); last lines of $log:"
  fi
  tail -n 8 "$log" | sed 's/^/    /'
  failed=$((failed + 1))
  misses+=("$name")
}

# Scan shift: chain 3's head flop with an open scan input
name=scan-shift
input=$cases/$name/chain3_head_open.sed
prepare $name python3 tests/cases/make_cases.py scan-open --report $chain_report --chain 3 --out "$input" \
  && run_case $name "$input" \
    'edited with .*: 1 lines changed' \
    'scan: ERROR chain 3 cycle [0-9]+: output is x after the flush' \
    '^SCAN FAIL$' \
    -- scripts/sim_scan.sh --netlist $results/6_final.v --report $chain_report --edit "$input" --out "$cases/$name/sim"

# Scan shift: a chain report whose chains 4 and 5 are one flop longer and shorter
name=scan-shift-lengths
input=$cases/$name/scan_chains.rpt
prepare $name python3 tests/cases/make_cases.py scan-lengths --report $chain_report --chain 4 --out "$input" \
  && run_case $name "$input" \
    'scan: ERROR chain 4 cycle [0-9]+: read' \
    'scan: ERROR chain 5 cycle [0-9]+: read' \
    '^SCAN FAIL$' \
    -- scripts/sim_scan.sh --netlist $results/6_final.v --report "$input" --out "$cases/$name/sim"

# MBIST: the recip collar's error flop tied low, with a stuck cell in that macro
name=mbist-tap
input=tests/cases/mbist_recip_error_lost.sed
prepare $name \
  && run_case $name "$input" \
    'summary: clean PASS' \
    'mbist: ERROR FAIL is 0{11}, expected 01000000000' \
    'macro 9 FAIL' \
    '^MBIST FAIL$' \
    -- scripts/sim_mbist.sh --netlist $results/6_final.v --edit "$input" --macros 9 --out "$cases/$name/sim"

# Reset: the pnl_field[0] output flop without its reset, routed netlist only
name=reset-x
input=tests/cases/reset_x_field_reset_open.sed
prepare $name \
  && run_case $name "$input" \
    'reset_x: ERROR .*unknown:.*pnl_field\[0\]' \
    '^RESET_X FAIL$' \
    -- scripts/sim_reset_x.sh --views routed --routed $results/6_final.v --edit "$input" --out "$cases/$name/sim"

# MBIST at a 6.667 ns clk: the controller's stop flag tied low, so that a stopped run goes on to its end
name=mbist-tap-stop
input=tests/cases/mbist_stop_pending_lost.sed
prepare $name \
  && run_case $name "$input" \
    'clk period 6\.667 ns' \
    'summary: clean PASS' \
    'mbist: ERROR the stop did not end the run early' \
    'stop by request FAIL; stop by trst FAIL' \
    '^MBIST FAIL$' \
    -- scripts/sim_mbist.sh --netlist $results/6_final.v --edit "$input" --macros "" --period 6.667 \
         --out "$cases/$name/sim"

# MBIST at a 6.667 ns clk: the controller's DONE flop tied low, so that only the time-out ends the poll
name=mbist-tap-done
input=tests/cases/mbist_done_lost.sed
prepare $name \
  && run_case $name "$input" \
    'clk period 6\.667 ns' \
    'mbist: ERROR DONE not seen after 32 polls' \
    'summary: clean FAIL' \
    '^MBIST FAIL$' \
    -- scripts/sim_mbist.sh --netlist $results/6_final.v --edit "$input" --macros "" --period 6.667 \
         --out "$cases/$name/sim"

# Reset at a 6.667 ns clk: the led_latch output flop tied low, so that the blank LED frame ends unlatched
name=reset-x-latch
input=tests/cases/reset_x_led_latch_lost.sed
prepare $name \
  && run_case $name "$input" \
    'clk period 6\.667 ns' \
    'reset_x: pnl_clk rises [1-9][0-9]*, led_clk rises 512, led_latch rises 0' \
    'reset_x: ERROR expected a running pnl_clk and one blank LED frame of 512 bits with one latch' \
    '^RESET_X FAIL$' \
    -- scripts/sim_reset_x.sh --views routed --routed $results/6_final.v --edit "$input" --period 6.667 \
         --out "$cases/$name/sim"

# Floorplan: one macro turned to the other orientation
name=floorplan-orientation
input=$cases/$name/placed.def
prepare $name edit_copy tests/cases/floorplan_macro_flipped.sed $placed "$input" \
  && run_case $name "$input" \
    'check_floorplan: orientation u_core\.u_solver\.u_coef_ram0\.g_512x64\.u_macro: FAIL \(FS, expected N\)' \
    -- make -f flow/flow.mk check-floorplan LAYOUT_WORK="$cases/$name"

# Floorplan: chain 0 made 20 flops longer with the first 20 directly linked flops of chain 1
name=floorplan-chain-balance
input=$cases/$name/placed.def
prepare $name python3 tests/cases/make_cases.py chain-splice --def $placed --report $chain_report \
    --taker 0 --donor 1 --count 20 --out "$input" \
  && run_case $name "$input" \
    'check_floorplan: chain 0: ok \(vid_data\[0\] to pnl_data\[0\], 7[0-9][0-9] flops' \
    'check_floorplan: chain balance: FAIL' \
    'check_floorplan: flops on chains: ok' \
    -- make -f flow/flow.mk check-floorplan LAYOUT_WORK="$cases/$name"

# Hold buffers: delay cells named hold* of a tenth of the standard-cell area added to the routed DEF
name=hold-buffers
input=$cases/$name/6_final_hold.def
prepare $name python3 tests/cases/make_cases.py hold-buffers --def $results/6_final.def \
    --lef $platform_lef/sg13g2_stdcell.lef --share 0.10 --out "$input" \
  && run_case $name "$input" \
    'check_hold_buffers: reading .*6_final_hold\.def' \
    'check_hold_buffers: hold buffers take [0-9.]+% of the standard-cell area, not under 8\.0%' \
    -- env DESIGN_DB="$input" LEF_FILES="$layout_lefs" make -f tools/layout.mk check-hold-buffers

# SRAM clocks: u_coef_ram0's clock delayed by 2 ns in the constraints
name=sram-clocks
input=tests/cases/sram_clock_late.sdc
prepare $name \
  && run_case $name "$input" \
    'sram_clock_late: 2 ns added' \
    'check_clock_macros: 1 macros are clocked later than their earliest capture flop: u_core\.u_solver\.u_coef_ram0\.g_512x64\.u_macro$' \
    -- env DESIGN_DB="$results/6_final.odb" SDC_FILE="$input" make -f tools/layout.mk check-clock-macros

# Routing layers: one signal wire segment on TopMetal1
name=route-layers
input=$cases/$name/6_final.def
prepare $name python3 tests/cases/make_cases.py topmetal1 --def $results/6_final.def --out "$input" \
  && run_case $name "$input" \
    'check_route_layers: \S+ on TopMetal1$' \
    'check_route_layers: FAIL, 1 segments above Metal5' \
    -- python3 scripts/check_route_layers.py "$input"

# Routing layers: one signal net's first segment written as FIXED wiring on TopMetal1
name=route-layers-fixed
input=$cases/$name/6_final.def
prepare $name python3 tests/cases/make_cases.py fixed-topmetal1 --def $results/6_final.def --out "$input" \
  && run_case $name "$input" \
    'check_route_layers: \S+ on TopMetal1$' \
    'check_route_layers: FAIL, 1 segments above Metal5' \
    -- python3 scripts/check_route_layers.py "$input"

# TopMetal2 spacing: two wide lines 4 um apart along 200 um
name=tm2-spacing
input=$cases/$name/tm2_close_lines.gds
prepare $name "$PYTHON_EXE" tests/cases/make_cases.py tm2-lines --out "$input" \
  && run_case $name "$input" \
    'check_tm2_spacing: worst case: 4\.000 um' \
    'check_tm2_spacing: [0-9]+ TopMetal2 pairs are closer than 5 um along more than 50 um' \
    -- "$PYTHON_EXE" scripts/check_tm2_spacing.py "$input"

# ECO masks, which only an ECO variant runs against its base
if [ "$layout_variant" != base ]; then

  # Add a TopMetal1 square to the ECO's GDS
  name=eco-masks
  input=$cases/$name/6_final_topmetal1.gds
  prepare $name "$PYTHON_EXE" tests/cases/make_cases.py gds-shape --gds "$results/6_final.gds" --layer 126 \
      --out "$input" \
    && run_case $name "$input" \
      'differs: 126/0 TopMetal1\.drawing +1 polygons +4\.000 um\^2 .*NOT ALLOWED' \
      'check_eco_masks: [0-9]+ layers outside Metal2 to Metal5 and Via1 to Via4 differ: .*126/0 TopMetal1' \
      '^check_eco_masks: FAIL$' \
      -- "$PYTHON_EXE" scripts/check_eco_masks.py "$base_results/6_final.gds" "$input"

  # Write the base's GDS again, equal in geometry and not in bytes
  name=eco-masks-same
  input=$cases/$name/6_final.gds
  prepare $name "$PYTHON_EXE" tests/cases/make_cases.py gds-copy --gds "$base_results/6_final.gds" --out "$input" \
    && run_case $name "$input" \
      'check_eco_masks: [0-9]+ of [0-9]+ layer/datatype pairs are equal, 0 differ' \
      'check_eco_masks: no layer differs between the base and the ECO' \
      '^check_eco_masks: FAIL$' \
      -- "$PYTHON_EXE" scripts/check_eco_masks.py "$base_results/6_final.gds" "$input"

  # Leave out the ECO's GDS
  name=eco-masks-missing
  input=$cases/$name/6_final.gds
  prepare $name \
    && run_case $name "$input" \
      'check_eco_masks: cannot read .*6_final\.gds: no such file' \
      '^check_eco_masks: FAIL$' \
      -- "$PYTHON_EXE" scripts/check_eco_masks.py "$base_results/6_final.gds" "$input"
fi

# Clock slew: constraints that limit clock-path slew, on one line and split over two
for folder in clock_slew_limit clock_slew_limit_split; do
  name=${folder//_/-}
  input=tests/cases/$folder
  prepare $name \
    && run_case $name "$input" \
      'limited\.sdc:[0-9]+:set_max_transition 0\.3 +-clock_path' \
      'check_clock_slew_limit: FAIL, the constraints limit clock-path slew' \
      -- scripts/check_clock_slew_limit.sh "$input"
done

# IR drop: the MBIST run's own drop above the limit at 1.25 times its power
name=ir-drop
input=tests/cases/ir_figure/mbist_high_drop.json
prepare $name \
  && run_case $name "$input" \
    'ir_figure: heavier workload: MBIST' \
    'ir_figure: the static drop of [0-9.]+% exceeds 2% of the supply' \
    '^ir_figure: FAIL$' \
    -- python3 scripts/ir_figure.py tests/cases/ir_figure/good.json --mbist-report "$input"

# IR drop: the functional run heavier, with its drop above the limit at 1.25 times its power
name=ir-drop-functional
input=tests/cases/ir_figure/high_drop.json
prepare $name \
  && run_case $name "$input" \
    'ir_figure: heavier workload: functional' \
    'ir_figure: the static drop of [0-9.]+% exceeds 2% of the supply' \
    '^ir_figure: FAIL$' \
    -- python3 scripts/ir_figure.py "$input" --mbist-power-mw 40

# IR drop: a report in which the IR check did not run
name=ir-drop-no-ir
input=tests/cases/ir_figure/no_ir.json
prepare $name \
  && run_case $name "$input" \
    'has no figure ir_drop_pct \(the ir check: not run\)' \
    '^ir_figure: FAIL$' \
    -- python3 scripts/ir_figure.py "$input" --mbist-measured-separately

echo "cases: missed: ${misses[*]:-none}; $SECONDS s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
