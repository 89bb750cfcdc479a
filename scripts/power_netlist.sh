#!/bin/sh
# Power-cycle simulation on the final netlists
#
# Usage: power_netlist.sh TOP_NETLIST PARTITION_NETLIST FOLDER
# POWER_SIMULATE is the simulator's command, which takes a file list, a top and plusargs,
# and CELL_MODELS the folder of the platform's cell models. POWER_TEST names the bench's run
# (power_cycle by default). POWER_ALL_KNOWN=1 requires every flop of the top to be known throughout, for a
# run whose flops start at 0. POWER_BENCH_ONLY=1 runs the sign-off bench rtm_tb alone on the netlists, as
# sign-off's netlist runs do, without the power benches. TOP_CHAINS names the top's chain list, by default
# the netlist's name with _chains.txt in place of .v.

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
: "${POWER_SIMULATE:?POWER_SIMULATE is not set}"
: "${CELL_MODELS:?CELL_MODELS is not set}"
if [ $# -ne 3 ]; then
  echo "power_netlist: usage: power_netlist.sh TOP_NETLIST PARTITION_NETLIST FOLDER"
  exit 1
fi
for netlist in "$1" "$2"; do
  if [ ! -s "$netlist" ]; then
    echo "power_netlist: FAIL netlist $netlist is missing or empty"
    exit 1
  fi
done
top_netlist=$(realpath "$1")
part_netlist=$(realpath "$2")
folder=$3
test_name=${POWER_TEST:-power_cycle}
mkdir -p "$folder"
folder=$(realpath "$folder")
if ! ls "$CELL_MODELS"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1; then
  echo "power_netlist: FAIL no cell models in $CELL_MODELS"
  exit 1
fi

# Copy the cell models for each threshold voltage
# The platform models RVT cells alone, so LVT and SLVT copies are made by name. Flop outputs get 50 ps of
# delay, because with ideal cells a flop behind more clock buffers would take its neighbour's new value.
echo "power_netlist: cell models in $folder/cells"
rm -rf "$folder/cells"
mkdir -p "$folder/cells"
for model in "$CELL_MODELS"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$model" .v)
  sed -e 's/^\(\s*\)buf (\(QN*\), int_fwire_I\(QN*\));/\1buf #0.05 (\2, int_fwire_I\3);/' "$model" > "$folder/cells/$name.v"
  for flavour in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$folder/cells/$name.v" |
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$folder/cells/${name}_$flavour.v"
  done
done
if ! grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$folder"/cells/asap7sc7p5t_SEQ_RVT_TT_*.v; then
  echo "power_netlist: FAIL the flop models did not take the output delay"
  exit 1
fi

# Find the top's flops and the nets behind the partitions' outputs
bench_only=${POWER_BENCH_ONLY:-0}
if [ "$bench_only" != 1 ]; then
  python3 "$root/scripts/netlist_probes.py" "$top_netlist" "$folder/power_netlist_probes.svh" \
    --scope power.bench.dut --groups always_on_flop,part_output
fi

# Find the flop that each scan_out shows, at the end of its top chain
# Each chain is walked back from its scan_out buffer through buffers and inverters (the repair also uses
# the clock inverters CKINVDC on scan paths), and must hold as many
# top flops as the chain list gives.
if [ "$bench_only" != 1 ]; then
  top_chains=${TOP_CHAINS:-${top_netlist%.v}_chains.txt}
  if [ ! -s "$top_chains" ]; then
    echo "power_netlist: FAIL chain list $top_chains is missing or empty"
    exit 1
  fi
  echo "power_netlist: last flop of each chain from $top_chains"
  python3 - "$root/scripts" "$top_netlist" "$top_chains" "$folder/power_netlist_chains.svh" <<'EOF'
import re
import sys

sys.path.insert(0, sys.argv[1])
from netlist_probes import read_instances

netlist, chain_list, output = sys.argv[2:5]
lengths = {}
with open(chain_list) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 3 or not all(re.fullmatch(r"\d+", field) for field in fields):
            sys.exit(f"power_netlist: FAIL unparsed line in {chain_list}: {line.rstrip()}")
        lengths[int(fields[0])] = int(fields[1])
if not lengths or sorted(lengths) != list(range(len(lengths))):
    sys.exit(f"power_netlist: FAIL {chain_list} does not number its chains from 0: {sorted(lengths)}")

# Map each net to the cell that drives it
instances = {}
drivers = {}
for cell, name, pins in read_instances(netlist):
    instances[name] = (cell, pins)
    for pin in ("Y", "QN"):
        if len(pins.get(pin, [])) == 1:
            drivers[pins[pin][0]] = name

def flop_behind(net):
    """The scan flop that drives net through buffers and inverters, or None"""
    while net in drivers:
        cell, pins = instances[drivers[net]]
        if cell.startswith("SDFH"):
            return drivers[net]
        if not re.match(r"(BUF|HB|INV|CKINVDC)", cell) or len(pins.get("A", [])) != 1:
            return None
        net = pins["A"][0]
    return None

last_flops = []
for chain, length in sorted(lengths.items()):
    buffer = instances.get(f"scan_out_buffer_scan_out{chain}")
    if buffer is None or len(buffer[1].get("A", [])) != 1:
        sys.exit(f"power_netlist: FAIL no scan_out buffer for chain {chain}")
    last = flop_behind(buffer[1]["A"][0])
    if last is None:
        sys.exit(f"power_netlist: FAIL chain {chain} has no last flop")
    count = 0
    flop = last
    while flop is not None and count <= length:
        count += 1
        scan_input = instances[flop][1].get("SI", [])
        flop = flop_behind(scan_input[0]) if len(scan_input) == 1 else None
    if count != length:
        sys.exit(f"power_netlist: FAIL chain {chain} holds {count} top flops, {chain_list} gives {length}")
    print(f"power_netlist: chain {chain}, {length} top flops, last {last}")
    last_flops.append(last)

with open(output, "w") as out:
    out.write(f"// Last flop of each top chain in {netlist}, generated by scripts/power_netlist.sh\n\n")
    out.write(f"localparam int SCAN_CHAIN_COUNT = {len(last_flops)};\n")
    out.write(f"localparam string scan_last_flop_names [{len(last_flops)}] = '{{\n")
    out.write(",\n".join(f'  "{name}"' for name in last_flops))
    out.write("\n};\n")
EOF
fi

# List the sources
{
  echo "+incdir+$folder"
  echo "+define+RTM_POWER_NETLIST"
  ls "$folder"/cells/*.v
  for memory in fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64; do
    echo "$root/models/$memory.v"
  done
  echo "$part_netlist"
  echo "$top_netlist"
  echo "$root/tb/rtm_model.sv"
  echo "$root/tb/rtm_tb.sv"
  if [ "$bench_only" != 1 ]; then
    echo "$root/tb/rtm_power_tb.sv"
    echo "$root/tests/power_netlist_tb.sv"
  fi
} > "$folder/files.f"

# Simulate
if [ "$bench_only" = 1 ]; then
  top=rtm_tb
  verdict=
else
  top=power_netlist_tb
  verdict='POWER NETLIST PASS'
fi
echo "power_netlist: simulating the $test_name run of $top on $top_netlist and $part_netlist"
status=0
# Run the first part of a merged run alone: the power_cycle and power_timeout runs of the sign-off bench end
# with the lost-rail runs, whose losses would break the zero start's rule that every flop stays known.
$POWER_SIMULATE -f "$folder/files.f" --top $top \
  +test="$test_name" +second_part=none +seed=1 +period_ns=0.909 ${POWER_ALL_KNOWN:++all_flops_known} \
  > "$folder/power_netlist.log" 2>&1 || status=$?
grep '^\[\|^power_netlist\|^Summary\|BENCH\|POWER NETLIST' "$folder/power_netlist.log" | head -60 || true
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$folder/power_netlist.log" ||
   grep -q 'BENCH FAIL' "$folder/power_netlist.log" ||
   { [ -n "$verdict" ] && ! grep -qx "$verdict" "$folder/power_netlist.log"; }; then
  echo "power_netlist: FAIL (exit $status), see $folder/power_netlist.log"
  tail -5 "$folder/power_netlist.log"
  exit 1
fi
echo "power_netlist: passed"
