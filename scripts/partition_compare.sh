#!/bin/sh
# Partition data of two builds compared
#
#   scripts/partition_compare.sh REFERENCE_BUILD BUILD
#
# Compares byte for byte the partition's synthesized netlist, final DEF,
# netlist and GDS, its views (abstract, slow and fast timing views, GDS,
# netlist), the extracted parasitics of the views and the typical view that
# the top writes. Each file is reported as same or different with both
# hashes. A GDS that differs is compared again with its library and cell
# time stamps masked, and a SPEF without its *DATE line; a file that then
# matches is reported as the same but for its time stamps. A missing file
# fails. Exits 0 only when every file is the same, or the same but for its
# time stamps. Seen to fail on a
# copy of release 1.1's partition data with one byte of the view's GDS
# changed outside its time stamps, one capacitance of the parasitics
# changed, a blank added to one line of the slow view, and the abstract
# removed.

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
stamps=0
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
  case $file in
    *.gds)
      masked "$reference/$file" > /tmp/partition_compare.$$.old
      masked "$build/$file" > /tmp/partition_compare.$$.new
      count=$(cmp -l /tmp/partition_compare.$$.old /tmp/partition_compare.$$.new | wc -l)
      unit=bytes
      ;;
    *.spef)
      grep -v '^\*DATE ' "$reference/$file" > /tmp/partition_compare.$$.old
      grep -v '^\*DATE ' "$build/$file" > /tmp/partition_compare.$$.new
      count=$(diff /tmp/partition_compare.$$.old /tmp/partition_compare.$$.new | grep -c '^[<>]')
      unit=lines
      ;;
    *)
      count=$(diff "$reference/$file" "$build/$file" | grep -c '^[<>]')
      unit=lines
      ;;
  esac
  rm -f /tmp/partition_compare.$$.old /tmp/partition_compare.$$.new
  if [ "$count" -eq 0 ]; then
    echo "partition_compare: stamps     $file ($old against $new), the same but for its time stamps"
    stamps=$((stamps + 1))
    continue
  fi
  status=1
  echo "partition_compare: DIFFERENT $file ($old against $new), $count $unit differ beyond the time stamps"
done
echo "partition_compare: $same of $(echo $files | wc -w) files the same, $stamps the same but for their time stamps"
exit $status
