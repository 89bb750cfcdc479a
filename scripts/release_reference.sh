#!/bin/sh
# Release 1.0 reference RTL for the pin proofs
#
#   scripts/release_reference.sh [OUT_DIR]
#
# Writes the band, its command FIFO and the port controller of release 1.0
# from git, with every module renamed with the suffix _r10, into OUT_DIR
# (tests/release_1_0 by default). Needs the repository's history; the proofs
# read only the written files.

set -eu

release=471a1b9
root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=${1:-$root/tests/release_1_0}
mkdir -p "$out_dir"

for module in rtm_band rtm_cmd_fifo rtm_port_ctrl; do
  # Swap the title for the reference header and rename the release's modules
  git -C "$root" show "$release:rtl/$module.sv" | sed \
    -e "1c\\
// Release 1.0 RTL at $release, kept only as the reference of the pin proofs\\
// Written by scripts/release_reference.sh, with the modules renamed _r10" \
    -e 's/\<rtm_band\>/rtm_band_r10/g' \
    -e 's/\<rtm_cmd_fifo\>/rtm_cmd_fifo_r10/g' \
    -e 's/\<rtm_port_ctrl\>/rtm_port_ctrl_r10/g' > "$out_dir/${module}_r10.sv"
  echo "release_reference: $out_dir/${module}_r10.sv"
done
