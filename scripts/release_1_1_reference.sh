#!/bin/sh
# Release 1.1 reference RTL of the top
#
#   scripts/release_1_1_reference.sh [OUT_DIR]
#
# Writes every RTL file that the top synthesizes from, as release 1.1 had it,
# with each module renamed with the suffix _r11, into OUT_DIR
# (tests/release_1_1 by default). The partition keeps its name, because the
# release proof compares it as a box of the same name in both releases. Needs
# the repository's history; the proof reads only the written files.

set -eu

release=201c2ea
root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=${1:-$root/tests/release_1_1}
mkdir -p "$out_dir"

modules="rtm_sync rtm_reset_sync rtm_clamp rtm_pipe rtm_cmd_reg rtm_band rtm_ring_station
  rtm_station_core rtm_sensor rtm_powerseq rtm_tokens rtm_slice rtm_top"

# Build one sed rename for all of them
rename=""
for module in $modules; do
  rename="$rename -e s/\\<$module\\>/${module}_r11/g"
done

for module in $modules; do
  # Swap the title for the reference header and rename the release's modules
  git -C "$root" show "$release:rtl/$module.sv" | sed \
    -e "1c\\
// Release 1.1 RTL at $release, kept only as the reference of the release proof\\
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11" \
    $rename > "$out_dir/${module}_r11.sv"
  echo "release_1_1_reference: $out_dir/${module}_r11.sv"
done
