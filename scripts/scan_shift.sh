#!/bin/sh
# Scan shift simulation of a netlist
#
# Usage: scan_shift.sh NETLIST CHAINS FOLDER [PARTITION_NETLIST PARTITION_CHAINS]
# With a partition's netlist and chain list, NETLIST is the top's. SCAN_SIMULATE is the simulator's command,
# which takes a file list, a top and plusargs, and CELL_MODELS the folder of the platform's cell models.

set -e
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "scan_shift: usage: scan_shift.sh NETLIST CHAINS FOLDER [PARTITION_NETLIST PARTITION_CHAINS]"
  exit 1
fi
for input in "$1" "$2" ${4:+"$4"} ${5:+"$5"}; do
  if [ ! -s "$input" ]; then
    echo "scan_shift: $input is missing or empty"
    exit 1
  fi
done
netlist=$(realpath "$1")
chains=$(realpath "$2")
folder=$3
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SCAN_SIMULATE:?SCAN_SIMULATE is not set}"
: "${CELL_MODELS:?CELL_MODELS is not set}"
mkdir -p "$folder"
folder=$(realpath "$folder")
bench=scan_shift_tb
plusargs="+chains=$chains"
part_netlist=
if [ $# -eq 5 ]; then
  part_netlist=$(realpath "$4")
  bench=scan_shift_top_tb
  plusargs="$plusargs +part_chains=$(realpath "$5")"
fi

# Copy the cell models for each threshold voltage
# The platform models RVT cells alone, so LVT and SLVT copies are made by name. The flops' outputs get
# 50 ps of delay, because with ideal cells a flop behind more clock buffers would take its neighbour's new
# value in the same edge.
echo "scan_shift: cell models in $folder/cells"
rm -rf "$folder/cells"
mkdir -p "$folder/cells"
for model in "$CELL_MODELS"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$model" .v)
  sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.05 (QN, int_fwire_IQN);/' \
    -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' "$model" > "$folder/cells/$name.v"
  for flavour in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$folder/cells/$name.v" |
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$folder/cells/${name}_$flavour.v"
  done
done
grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$folder/cells"/asap7sc7p5t_SEQ_RVT_TT_*.v || {
  echo "scan_shift: the flop models did not take the output delay"
  exit 1
}

# Find the clamp enables and the sequencer's registers in the top
if [ -n "$part_netlist" ]; then
  python3 "$root/scripts/netlist_probes.py" "$netlist" "$folder/scan_shift_top_probes.svh" --scope dut \
    --groups clamp_enable,sequencer_flop
fi

# List the sources
{
  if [ -n "$part_netlist" ]; then
    echo "+incdir+$folder"
  fi
  ls "$folder"/cells/*.v
  echo "$root/models/fakeregfile_128x64.v"
  echo "$root/models/fakeram_256x64.v"
  echo "$root/models/fakeregfile_64x64.v"
  if [ -n "$part_netlist" ]; then
    echo "$part_netlist"
  fi
  echo "$netlist"
  echo "$root/tests/$bench.sv"
} > "$folder/files.f"

# Shift through every chain
echo "scan_shift: simulating $netlist with the chains of $chains${part_netlist:+ and $part_netlist}"
status=0
$SCAN_SIMULATE -f "$folder/files.f" --top $bench $plusargs +seed=1 > "$folder/scan_shift.log" 2>&1 || status=$?
grep '^scan_shift\|SCAN SHIFT' "$folder/scan_shift.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$folder/scan_shift.log"; then
  echo "scan_shift: failed (exit $status), see $folder/scan_shift.log"
  tail -5 "$folder/scan_shift.log"
  exit 1
fi
