#!/bin/sh
# Testbench runs on a copy of the RTL
#
#   scripts/mutant_bench.sh RTL_DIR TB_DIR OUT_DIR [RUN ...]
#
# Builds the testbench in Verilator from RTL_DIR (the RTL and the memory
# models), TB_DIR (rtm_model.sv and rtm_tb.sv) and the kit's cell models, then
# runs each named run, every run if none is named. Prints one line per run and
# exits 1 if any run fails, so that a run on a mutated copy shows which runs
# catch the mutant.

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 RTL_DIR TB_DIR OUT_DIR [RUN ...]" >&2
  exit 2
fi

rtl_dir=$1
tb_dir=$2
out_dir=$3
shift 3
runs=${*:-workload reset_core reset_ring reset_min power_cycle power_timeout tokens stalls queue bypass thermal ring}
threads=${THREADS:-2}
period=${BENCH_PERIOD:-0.909}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for file in "$rtl_dir"/rtm_top.sv "$tb_dir"/rtm_tb.sv "$tb_dir"/rtm_model.sv; do
  if [ ! -s "$file" ]; then
    echo "mutant_bench: no $file" >&2
    exit 2
  fi
done

# Build
mkdir -p "$out_dir"
echo "mutant_bench: building from $rtl_dir"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique --top-module rtm_tb -Mdir "$out_dir/obj" -o rtm_tb \
    $(ls "$rtl_dir"/*.sv "$rtl_dir"/../models/*.v 2>/dev/null) \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$tb_dir/rtm_model.sv" "$tb_dir/rtm_tb.sv" > "$out_dir/build.log" 2>&1; then
  tail -20 "$out_dir/build.log"
  echo "mutant_bench: build failed, see $out_dir/build.log"
  exit 2
fi

# Run, as sign-off does: all-ones start state, then the run's own plusargs
status=0
for run in $runs; do
  log="$out_dir/$run.log"
  start=$(date +%s.%N)
  timeout 120 "$out_dir/obj/rtm_tb" +verilator+seed+1 +verilator+rand+reset+1 +test="$run" \
    +period_ns="$period" > "$log" 2>&1
  end=$(date +%s.%N)
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-14s %-4s %6.1f s  %s\n' "$run" "$result" "$(echo "$end - $start" | bc)" \
    "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-120)"
done
exit $status
