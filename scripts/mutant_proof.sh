#!/bin/sh
# Equivalence proof of a surviving mutant
#
#   scripts/mutant_proof.sh NAME OUT_DIR
#
# Applies the proof's mutant (scripts/mutant_apply.py) to a copy of rtl/,
# renames the mutated module with the suffix _mutant, builds with Yosys the
# miter tests/mutant_proof_*.sv of the original and the mutated module, and
# proves with ABC that none of its assertions can fail from a state of zeros.
# Exits 0 only on a proof; a counterexample, an undecided run, a time-out or a
# missing file fails. The miter's header states what it assumes.

set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 NAME OUT_DIR" >&2
  exit 2
fi

name=$1
out_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
limit=${PROOF_SECONDS:-1800}

# Cut a scheduler's refresh-state macro, command ports and token client, and
# give the signals that drive them to the miter
sched_cut() {
  echo "expose -cut -sep _ $1/ram_read_data $1/periodic_busy"
  echo "expose $1/ram_enable $1/ram_write $1/ram_address $1/ram_write_data"
  echo "expose $1/fill_valid $1/urgent $1/payback $1/visit_channel $1/visit_bank $1/row_pointer $1/first_sum"
  echo "expose $1/due $1/visit_read $1/visit_decide"
}

# Mutated module and the RTL that each miter reads
case $name in
  payback_row)
    mutant=part_payback_row
    module=rtm_port_ctrl
    files="rtm_port_ctrl.sv rtm_clock_gate.sv"
    tops=""
    memories=""
    prepare=""
    clocking=gated
    ;;
  therm_read_use)
    # Allow the induction 100,000 conflicts a node. At the default of 1,000
    # some register pairs of the two copies stay undecided and drop out of
    # the correspondence, and the proof is left open.
    engine="dprove -v -C 100000 -T $limit"
    mutant=part_therm_read
    module=rtm_sched
    files="rtm_sched.sv rtm_ref_timers.sv rtm_port_ctrl.sv rtm_token_client.sv rtm_sram_1p_256x64.sv
           rtm_clock_gate.sv"
    tops=""
    clocking=one
    memories="fakeram_256x64.v"
    prepare=$(sched_cut rtm_sched_mutant)
    ;;
  therm_read | therm_read_whole)
    # Give therm_read_whole the conflict limit of therm_read_use. At the
    # default its induction was left undecided after 561 s.
    if [ "$name" = therm_read_whole ]; then
      engine="dprove -v -C 100000 -T $limit"
    fi
    mutant=part_therm_read
    module=rtm_sched
    files="rtm_sched.sv rtm_thermal.sv rtm_ref_timers.sv rtm_port_ctrl.sv rtm_token_client.sv
           rtm_sram_1p_256x64.sv rtm_sram_2p_64x64.sv rtm_clock_gate.sv"
    tops="--top rtm_thermal"
    clocking=one
    memories="fakeram_256x64.v"
    prepare=""
    for copy in rtm_sched rtm_sched_mutant; do
      prepare="$prepare
$(sched_cut $copy)"
    done
    prepare="$prepare
expose rtm_thermal/write_enable rtm_thermal/write_channel rtm_thermal/write_code rtm_thermal/write_bytes rtm_thermal/macro_data
flatten rtm_thermal
expose -input rtm_thermal/u_map.u_macro.stored"
    ;;
  cfg_demand_level)
    mutant=top_cfg_demand_level
    module=rtm_cfg
    files="rtm_cfg.sv rtm_sched.sv rtm_ref_timers.sv rtm_port_ctrl.sv rtm_token_client.sv rtm_sram_1p_256x64.sv
           rtm_clock_gate.sv"
    tops="--top rtm_sched"
    clocking=one
    memories="fakeram_256x64.v"
    prepare=$(sched_cut rtm_sched)
    ;;
  lane_ready)
    mutant=top_lane_ready
    module=rtm_lane
    files="rtm_lane.sv rtm_mitq.sv rtm_sram_2p_128x64.sv rtm_clock_gate.sv"
    tops="-G MITQ_DEPTH=32"
    clocking=one
    memories="fakeregfile_128x64.v"
    prepare=""
    for copy in rtm_lane rtm_lane_mutant; do
      prepare="$prepare
expose -cut -sep _ $copy/macro_data $copy/room_one $copy/room_two
expose $copy/in_valid $copy/in_address $copy/write_enable $copy/write_address $copy/write_data
expose $copy/upd_reserved $copy/upd_address $copy/upd_row"
    done
    ;;
  rail_timeout_write)
    mutant=top_rail_timeout_write
    module=rtm_powerseq
    files="rtm_powerseq.sv rtm_sync.sv"
    tops=""
    clocking=one
    memories=""
    prepare=""
    ;;
  command_gate)
    mutant=top_command_gate_clock
    module=rtm_port_ctrl
    files="rtm_port_ctrl.sv rtm_clock_gate.sv"
    tops=""
    clocking=gated
    memories=""
    prepare="expose rtm_port_ctrl/requested rtm_port_ctrl/outstanding"
    ;;
  cmd_reg_load)
    mutant=top_cmd_reg_load
    miter_name=cmd_reg
    module=rtm_cmd_reg
    files="rtm_cmd_reg.sv"
    tops=""
    clocking=one
    memories=""
    prepare=""
    ;;
  cfg_threshold)
    engine="scorr; pdr -v -T $limit"
    mutant=part_cfg_threshold
    module=rtm_cfg
    files="rtm_cfg.sv rtm_lane.sv rtm_mitq.sv rtm_sram_2p_128x64.sv rtm_clock_gate.sv"
    tops="--top rtm_lane -G MITQ_DEPTH=32"
    clocking=one
    memories="fakeregfile_128x64.v"
    prepare="expose -cut -sep _ rtm_lane/macro_data rtm_lane/room_one rtm_lane/room_two
expose rtm_lane/in_valid rtm_lane/in_address rtm_lane/write_enable rtm_lane/write_address rtm_lane/write_data
expose rtm_lane/upd_reserved rtm_lane/upd_address rtm_lane/upd_row
expose rtm_lane/threshold_q rtm_lane/threshold_less rtm_lane/threshold_zero rtm_lane/upd_q rtm_lane/wr_q rtm_lane/rd_q
expose rtm_lane/ra_valid rtm_lane/cm_valid rtm_lane/upd_valid rtm_lane/cm_bypass"
    ;;
  *)
    echo "mutant_proof: no proof named $name" >&2
    exit 2
    ;;
esac

miter_name=${miter_name:-$name}
miter=$root/tests/mutant_proof_$miter_name.sv
cells=$root/tests/mutant_proof_cells.sv
for file in "$miter" "$cells"; do
  if [ ! -s "$file" ]; then
    echo "mutant_proof: no $file" >&2
    exit 2
  fi
done

# Mutated copy of the RTL, the module renamed
echo "mutant_proof: $name, mutant $mutant in $module"
rm -rf "$out_dir"
mkdir -p "$out_dir/src"
out_dir=$(cd "$out_dir" && pwd)
python3 "$root/scripts/mutant_apply.py" "$mutant" "$root/rtl" "$out_dir/mutated" || exit 2
sed "s/^module $module\b/module ${module}_mutant/" "$out_dir/mutated/$module.sv" > "$out_dir/src/${module}_mutant.sv"
if ! grep -q "^module ${module}_mutant\b" "$out_dir/src/${module}_mutant.sv"; then
  echo "mutant_proof: module $module not found in the mutated copy" >&2
  exit 2
fi
sources=""
for file in $files; do
  cp "$root/rtl/$file" "$out_dir/src/" || exit 2
  sources="$sources $file"
done
models=""
for file in $memories; do
  cp "$root/models/$file" "$out_dir/src/" || exit 2
  models="$models $file"
done
cp "$cells" "$miter" "$root/tests/mutant_proof_memories.sv" "$out_dir/src/"
models="$models mutant_proof_memories.sv"

# Miter as an AIG: every register starts at 0, and the miter's assertions
# become its outputs. Where clock gates remain, clk2fflogic steps the clock and
# the latches; a miter on one clock takes a step per clock cycle.
{
  echo "read_verilog $models"
  echo "read_slang --ignore-assertions --ignore-timing --top $module --top ${module}_mutant $tops \\"
  echo "  $sources ${module}_mutant.sv mutant_proof_cells.sv"
  [ -n "$prepare" ] && echo "$prepare"
  echo "read_verilog -sv -formal mutant_proof_$miter_name.sv"
  echo "prep -top mutant_proof_$miter_name"
  echo "flatten"
  echo "memory_map"
  echo "opt_clean"
  [ "$clocking" = gated ] && echo "clk2fflogic"
  echo "setundef -zero -init"
  echo "setundef -undriven -anyseq"
  echo "chformal -live -fair -cover -remove"
  echo "chformal -lower"
  echo "delete t:\$scopeinfo t:\$print"
  [ "$clocking" = one ] && echo "async2sync"
  [ "$clocking" = one ] && echo "select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_*"
  echo "delete -output"
  echo "opt -full"
  echo "techmap"
  echo "opt -fast"
  echo "simplemap"
  echo "setundef -zero"
  echo "dffunmap"
  echo "aigmap"
  echo "opt_clean"
  echo "stat"
  echo "write_aiger -I -B -zinit -no-startoffset ../miter.aig"
} > "$out_dir/miter.ys"

# Prove with the sequential equivalence engine, which merges the registers
# that both copies share and ends with property-directed reachability, or
# with the proof's own choice of those steps
cd "$out_dir/src" || exit 2
if ! yosys -q -l ../miter.log -s ../miter.ys > /dev/null 2>&1; then
  tail -20 ../miter.log
  echo "mutant_proof: $name: the miter was not built, see $out_dir/miter.log"
  exit 1
fi
cd "$out_dir" || exit 2
if grep -q "Warning.*constraint\|\$assume" miter.log; then
  echo "mutant_proof: $name: the miter holds assumptions, which this flow does not take"
  exit 1
fi
engine=${engine:-"dprove -v -T $limit"}
echo "mutant_proof: $name: proving, at most $limit s"
start=$(date +%s)
timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; strash; orpos; $engine" > proof.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep "i/o =" proof.log | sed 's/\x1b\[[0-9;]*m//g'
tail -2 proof.log
if [ $status -eq 0 ] && grep -q "^Networks are equivalent\|^Property proved" proof.log; then
  echo "mutant_proof: $name proved equivalent in $seconds s"
  exit 0
fi
echo "mutant_proof: $name not proved (exit $status) after $seconds s, see $out_dir/proof.log"
exit 1
