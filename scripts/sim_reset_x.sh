#!/usr/bin/env bash
# Four-state reset check of the control outputs on RTL and netlists
set -u

check_name=sim_reset_x
check_label=RESET_X
source "$(dirname "$0")/gatesim_common.sh"

sources=$variant_sources
synth_netlist=$variant_synth
routed_netlist=$variant_results/6_final.v
views="rtl synth routed"
edit=
out=$gatesim_dir/reset_x
while [ $# -gt 0 ]; do
  case "$1" in
    --views) views=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --synth) synth_netlist=$2; shift 2 ;;
    --routed) routed_netlist=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) fail "unknown option $1 (--views 'rtl synth routed', --sources DIR, --synth FILE, --routed FILE, --edit SED, --out DIR, --period NS)" ;;
  esac
done
check_period
say "clk period $period ns"

rm -rf "$out"
mkdir -p "$out"
sram_list() {
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for size in "${sram_sizes[@]}"; do
    echo "$sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
}

passed=0
failed=0
results=()
for view in $views; do
  folder=$out/$view
  mkdir -p "$folder"

  # List the sources of this view
  case "$view" in
    rtl)
      # Take every path from the project root, as the sign-off does
      # A patched copy must name its own files, or the run would check the unpatched RTL.
      files=$(python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], file)
                          for file in json.load(open(sys.argv[1]))["files"]))' "$sources/design.json" "$root") \
        || fail "cannot read the RTL list from $sources/design.json"
      sources_real=$(realpath "$sources")
      if [ "$sources_real" != "$(realpath "$root")" ]; then
        for file in $files; do
          case $(realpath -m "$file") in
            "$sources_real"/*) ;;
            *) fail "$sources/design.json names $file, which is not in $sources" ;;
          esac
        done
      fi
      say "RTL from $sources/design.json, $(echo "$files" | wc -l) files"
      {
        echo "$files"
        ls "$root"/tb/cells/*.sv
        sram_list
        echo "$root/tb/gate/reset_x_tb.sv"
      } > "$folder/files.f"
      ;;
    synth|routed)
      if [ "$view" = synth ]; then
        source_netlist=$synth_netlist
      else
        source_netlist=$routed_netlist
      fi
      take_netlist "$source_netlist" "$folder/tcon_chip.v" "$edit"
      build_cell_models "$folder"
      {
        netlist_model_list "$folder"
        echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$folder/tcon_chip.v"
        echo "$root/tb/gate/reset_x_tb.sv"
      } > "$folder/files.f"
      ;;
    *)
      fail "unknown view $view"
      ;;
  esac
  while read -r file; do
    need_file "$file"
  done < "$folder/files.f"

  # Simulate from an unknown start, with the video input idle and then running
  for input in idle video; do
    log=$folder/$input.log
    say "$view, $input input: simulating, log $log"
    if run_sim reset_x_tb "$folder/files.f" "$log" "+period_ns=$period" $([ $input = video ] && echo +video); then
      passed=$((passed + 1))
      results+=("$view/$input PASS ($sim_seconds s)")
    else
      failed=$((failed + 1))
      results+=("$view/$input FAIL")
    fi
  done
done

say "summary: ${results[*]/%/;}"
say "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "RESET_X FAIL"
  exit 1
fi
echo "RESET_X PASS"
