#!/bin/sh
# Partition data of two builds compared
#
#   scripts/partition_compare.sh REFERENCE_BUILD BUILD
#
# Compares byte for byte the partition's synthesized netlist, final DEF,
# netlist and GDS, its views (abstract, slow and fast timing views, GDS,
# netlist), the extracted parasitics of the views and the typical view that
# the top writes. Each file is reported as same or different with both
# hashes. A GDS that differs is compared again with its library time stamps
# masked, and the number of differing bytes after that is given. A missing
# file fails. Exits 0 only when every file is the same. Seen to fail on a
# copy of release 1.1's partition data with one byte of the view's GDS
# changed outside its time stamps, a blank added to one line of the slow
# view, and the abstract removed.

set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 REFERENCE_BUILD BUILD" >&2
  exit 2
fi
reference=$1
build=$2

files="rtm_part/synth/rtm_part.v rtm_part/rtm_part_final.def rtm_part/rtm_part_final.v rtm_part/rtm_part_final.gds
rtm_part/rtm_part_final_chains.txt rtm_part/views/rtm_part.lef rtm_part/views/rtm_part_slow.lib
rtm_part/views/rtm_part_fast.lib rtm_part/views/rtm_part.gds rtm_part/views/rtm_part.v rtm_part/views_rcx.spef
rtm_top/partition_typical/rtm_part_typical.lib"

# Blank the modification and access times of a GDS stream's BGNLIB and BGNSTR records
masked() {
  python3 - "$1" <<'PYTHON'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
at = 0
while at + 4 <= len(data):
    length = int.from_bytes(data[at:at + 2], "big")
    if length < 4:
        break
    if data[at + 2] in (0x01, 0x05):
        data[at + 4:at + length] = bytes(length - 4)
    at += length
sys.stdout.buffer.write(data)
PYTHON
}

status=0
same=0
for file in $files; do
  if [ ! -s "$reference/$file" ] || [ ! -s "$build/$file" ]; then
    echo "partition_compare: FAIL $file missing in $( [ -s "$reference/$file" ] && echo "$build" || echo "$reference" )"
    status=1
    continue
  fi
  old=$(sha256sum < "$reference/$file" | cut -c1-16)
  new=$(sha256sum < "$build/$file" | cut -c1-16)
  if [ "$old" = "$new" ]; then
    echo "partition_compare: same       $file ($new)"
    same=$((same + 1))
    continue
  fi
  status=1
  case $file in
    *.gds)
      masked "$reference/$file" > /tmp/partition_compare.$$.old
      masked "$build/$file" > /tmp/partition_compare.$$.new
      bytes=$(cmp -l /tmp/partition_compare.$$.old /tmp/partition_compare.$$.new | wc -l)
      rm -f /tmp/partition_compare.$$.old /tmp/partition_compare.$$.new
      echo "partition_compare: DIFFERENT $file ($old against $new), $bytes bytes differ with the time stamps masked"
      ;;
    *)
      lines=$(diff "$reference/$file" "$build/$file" | grep -c '^[<>]')
      echo "partition_compare: DIFFERENT $file ($old against $new), $lines lines differ"
      ;;
  esac
done
echo "partition_compare: $same of $(echo $files | wc -w) files the same"
exit $status
