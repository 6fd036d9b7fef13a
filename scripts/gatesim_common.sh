# Shared steps of the gate-level simulation checks (sourced, not run)

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build_root=${BUILD:-build}
case "$build_root" in
  /*) ;;
  *) build_root="$root/$build_root" ;;
esac
sim_threads=${SIM_THREADS:-4}
stdcell_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_sizes=(256x48 512x16 512x32 512x64)

say() {
  echo "$check_name: $*"
}

fail() {
  say "$*"
  echo "$check_label FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Find the layout variant's files; each variant simulates in a folder of its own
# GATESIM_DIR moves the runs and the compile cache, so that callers running side by side share no file.
source "$root/scripts/layout_variant.sh" "$build_root" || fail "cannot take the layout variant"
gatesim_dir=${GATESIM_DIR:-$build_root/gatesim/$layout_variant}

need_file() {
  [ -f "$1" ] || fail "missing file $1"
}

# Take the core clock period in ns, which every script accepts as --period
period=8.333
check_period() {
  [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] && awk -v period="$period" 'BEGIN { exit !(period > 0) }' \
    || fail "--period $period is not a clock period in ns"
}

# Write the cell models from Liberty; the clock gate comes from tb/cells
build_cell_models() {
  local folder=$1
  need_file "$stdcell_liberty"
  mkdir -p "$folder"
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_liberty; write_verilog -noattr $folder/stdcells.v" \
    > "$folder/stdcells.log" 2>&1 || fail "read_liberty failed, see $folder/stdcells.log"
  for cell in sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_dllrq_1 sg13g2_inv_1; do
    grep -q "^module $cell(" "$folder/stdcells.v" || fail "Liberty gave no model of $cell"
  done
  if grep -q "^module sg13g2_slgcp_1(" "$folder/stdcells.v"; then
    fail "Liberty now models sg13g2_slgcp_1; drop the project's own model"
  fi
}

# List the models that every netlist run needs: cells, pads, clock gate, SRAM
netlist_model_list() {
  local folder=$1
  echo "$folder/stdcells.v"
  ls "$root"/tb/cells/sg13g2_IOPad*.sv
  echo "$root/tb/cells/sg13g2_slgcp_1.sv"
  for size in "${sram_sizes[@]}"; do
    echo "$sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
}

# Copy a netlist into the run folder, with an optional sed edit for fault runs
take_netlist() {
  local source=$1 target=$2 edit=${3:-}
  need_file "$source"
  cp "$source" "$target"
  say "netlist $source ($(stat -L -c %y "$source" | cut -d. -f1), $(wc -l < "$target") lines) copied to $target"
  if [ -n "$edit" ]; then
    need_file "$edit"
    sed -i -f "$edit" "$target"
    if cmp -s "$source" "$target"; then
      fail "edit $edit changed nothing"
    fi
    say "edited with $edit: $(diff "$source" "$target" | grep -c '^>') lines changed"
  fi

  # Warn of names that are both a net and an instance, which Verilator, Icarus and Yosys refuse
  local clashes
  clashes=$(python3 - "$target" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
nets = set(re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;', text, re.M))
cells = re.findall(r'^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(', text, re.M)
both = sorted(name for name in set(cells) if name in nets)
print(len(both), " ".join(both[:3]))
PYTHON
)
  if [ -z "$clashes" ]; then
    say "WARNING: the check of net and instance names did not run"
  elif [ "${clashes%% *}" != 0 ]; then
    say "WARNING: ${clashes%% *} names are both a net and an instance (${clashes#* } ...)"
  fi
}

# Run one simulation; the testbench's last line must be "<label> PASS"
# Lines of the testbench that match show_pattern are printed while it runs.
show_pattern=${show_pattern:-'^(scan|mbist|reset_x|sram): '}

run_sim() {
  local top=$1 list=$2 log=$3
  shift 3
  local start=$SECONDS
  timeout "${SIM_TIMEOUT:-600}" bash -c 'source "$0"; tool_sim "$@"' "$root/tools/sim.sh" \
    "$top" "$list" "$sim_threads" "$gatesim_dir/cache" "$@" 2>&1 \
    | tee "$log" | grep --line-buffered -E "$show_pattern" | sed -u 's/^/    /'
  local status=${PIPESTATUS[0]}
  sim_seconds=$((SECONDS - start))
  local last
  last=$(grep -v -e ': warning: ' -e '^[a-z]*: warning' "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    say "simulator exit $status after $sim_seconds s, see $log"
    grep -i -m 5 -e 'error' "$log" | sed 's/^/    /'
    return 1
  fi
  if [ "$last" != "$check_label PASS" ]; then
    say "run ended with '$last' after $sim_seconds s, see $log"
    return 1
  fi
  return 0
}
