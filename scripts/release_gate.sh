#!/bin/sh
# Gate RTL of the release proof
#
#   scripts/release_gate.sh OUT_DIR [proof|flush|timeout|isolate] [RTL_DIR]
#
# Copies the top's RTL from RTL_DIR (rtl/ by default) into OUT_DIR and edits
# only rtm_top.sv and rtm_powerseq.sv there: the slices' ctl_flush and the
# allocator's flush are tied to 0, the drain time-out goes back to its release
# 1.1 value of 4096, and the sequencer's two changes from the review of the
# lost rail are held inactive (a rail first seen low in ISOLATE no longer
# taken as lost, and the partition reset released in ISOLATE as before). The
# allocator's input from the partitions' tok_behind is tied to 0 in every
# variant, which leaves release 1.5's order (partitions that are behind
# first) out, so that the allocator grants in turn as in release 1.1. The
# words flush, timeout and isolate leave one group of edits out, as the bad
# inputs that the proof must fail on. Exits non-zero if a file is missing or
# an edit does not apply exactly once.

set -u

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: $0 OUT_DIR [proof|flush|timeout] [RTL_DIR]" >&2
  exit 2
fi

out_dir=$1
variant=${2:-proof}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${3:-$root/rtl}

case $variant in
  proof)   edits="flush timeout isolate" ;;
  flush)   edits="timeout isolate" ;;
  timeout) edits="flush isolate" ;;
  isolate) edits="flush timeout" ;;
  *)
    echo "release_gate: no variant $variant" >&2
    exit 2
    ;;
esac

# Copy the top's RTL and the partition's ports
rm -rf "$out_dir"
mkdir -p "$out_dir"
for module in rtm_sync rtm_reset_sync rtm_clamp rtm_pipe rtm_cmd_reg rtm_band rtm_ring_station \
  rtm_station_core rtm_sensor rtm_powerseq rtm_tokens rtm_slice rtm_top rtm_part; do
  cp "$rtl_dir/$module.sv" "$out_dir/" || exit 2
done
top=$out_dir/rtm_top.sv

# Apply one edit, which must match exactly one line
edit() {
  file=${4:-$top}
  count=$(grep -c -- "$1" "$file")
  if [ "$count" -ne 1 ]; then
    echo "release_gate: $count lines of $(basename "$file") match '$1', not one" >&2
    exit 1
  fi
  sed -i "s/$1/$2/" "$file" || exit 1
  echo "release_gate: $3"
}

edit '(middle_tok_behind),' "({PARTS{1'b0}})," "allocator's behind input tied to 0"

for name in $edits; do
  case $name in
    flush)
      edit '(ctl\[STAGES\]\[5\])' "(1'b0)" "slices' ctl_flush tied to 0"
      edit '(ctl\[2\]\[5\])' "(1'b0)" "allocator's flush tied to 0"
      ;;
    timeout)
      edit "DRAIN_TIMEOUT = 16'd4360;" "DRAIN_TIMEOUT = 16'd4096;" "DRAIN_TIMEOUT back to 4096"
      ;;
    isolate)
      edit 'assign rail_fell = ~rm_good & (state_q == ISOLATE);' "assign rail_fell = 1'b0;" \
        "a rail first seen low in ISOLATE not taken as lost" "$out_dir/rtm_powerseq.sv"
      edit '(state_next == ISOLATE \&\& part_rst_n_q);' '(state_next == ISOLATE);' \
        "the partition reset released in ISOLATE as in release 1.1" "$out_dir/rtm_powerseq.sv"
      ;;
  esac
done
echo "release_gate: $variant gate from $rtl_dir in $out_dir"
