# Simulator command for the gate-level scripts, sourced by scripts/gatesim_common.sh
# tool_sim TOP FILELIST THREADS CACHE [more options]: compile and run in four states
tool_sim() {
  local top=$1 list=$2 threads=$3 cache=$4
  shift 4
  poppy sim -f "$list" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" --seed 1 \
    --threads "$threads" --build-threads "$threads" --cache "$cache" "$@"
}
