#!/bin/sh
# Pin proof of a release change
#
#   scripts/pin_proof.sh NAME OUT_DIR
#
# Builds with Yosys the miter tests/pin_proof_NAME.sv of an earlier release's
# module (tests/release_1_0 or tests/release_1_2) and the module in rtl/, and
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

# Both releases' RTL that each miter reads
case $name in
  band)
    module=rtm_band
    files="rtm_band.sv rtm_cmd_reg.sv rtm_clamp.sv"
    release=1.0
    reference="rtm_band_r10.sv rtm_cmd_fifo_r10.sv"
    clocking=one
    prepare="expose rtm_band_r10/cmd_valid_q"
    ;;
  port)
    module=rtm_port_ctrl
    files="rtm_port_ctrl.sv rtm_clock_gate.sv"
    release=1.0
    reference="rtm_port_ctrl_r10.sv"
    clocking=gated
    prepare="expose rtm_port_ctrl_r10/requested rtm_port_ctrl_r10/outstanding"
    ;;
  port13)
    module=rtm_port_ctrl
    files="rtm_port_ctrl.sv rtm_clock_gate.sv"
    release=1.2
    reference="rtm_port_ctrl_r12.sv"
    clocking=gated
    prepare=""
    ;;
  *)
    echo "pin_proof: no proof named $name" >&2
    exit 2
    ;;
esac

suffix=_r$(echo $release | tr -d .)
reference_dir=$root/tests/release_$(echo $release | tr . _)
miter=$root/tests/pin_proof_$name.sv
cells=$root/tests/mutant_proof_cells.sv

# Copy both releases into the run's folder
echo "pin_proof: $name, release $release $module$suffix against $module"
rm -rf "$out_dir"
mkdir -p "$out_dir/src"
out_dir=$(cd "$out_dir" && pwd)
sources=""
for file in $files; do
  cp "$root/rtl/$file" "$out_dir/src/" || exit 2
  sources="$sources $file"
done
for file in $reference; do
  cp "$reference_dir/$file" "$out_dir/src/" || exit 2
  sources="$sources $file"
done
for file in "$miter" "$cells"; do
  if [ ! -s "$file" ]; then
    echo "pin_proof: no $file" >&2
    exit 2
  fi
  cp "$file" "$out_dir/src/"
done

# Miter as an AIG, built as for the mutant proofs: every register starts at
# 0, the assertions become outputs, and clock gates are stepped with the clock
{
  echo "read_slang --ignore-assertions --ignore-timing --top $module$suffix --top $module \\"
  echo "  $sources mutant_proof_cells.sv"
  [ -n "$prepare" ] && echo "$prepare"
  echo "read_verilog -sv -formal pin_proof_$name.sv"
  echo "prep -top pin_proof_$name"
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

# Build the miter
cd "$out_dir/src" || exit 2
if ! yosys -q -l ../miter.log -s ../miter.ys > /dev/null 2>&1; then
  tail -20 ../miter.log
  echo "pin_proof: $name: the miter was not built, see $out_dir/miter.log"
  exit 1
fi
cd "$out_dir" || exit 2
if grep -q "Warning.*constraint\|\$assume" miter.log; then
  echo "pin_proof: $name: the miter holds assumptions, which this flow does not take"
  exit 1
fi

# Prove with the sequential equivalence engine
echo "pin_proof: $name: proving, at most $limit s"
start=$(date +%s)
timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; strash; orpos; dprove -v -T $limit" > proof.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep "i/o =" proof.log | sed 's/\x1b\[[0-9;]*m//g'
tail -2 proof.log
if [ $status -eq 0 ] && grep -q "^Networks are equivalent\|^Property proved" proof.log; then
  echo "pin_proof: $name proved equivalent in $seconds s"
  exit 0
fi
echo "pin_proof: $name not proved (exit $status) after $seconds s, see $out_dir/proof.log"
exit 1
