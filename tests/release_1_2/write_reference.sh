#!/bin/sh
# Release 1.2 reference port
#
#   tests/release_1_2/write_reference.sh [OUT_DIR]
#
# Writes the port controller of release 1.2 from git, renamed with the suffix
# _r12, into OUT_DIR (this folder by default). Needs the repository's
# history; the pin proof reads only the written file.

set -eu

release=e429865
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out_dir=${1:-$here}
mkdir -p "$out_dir"

# Swap the title for the reference header and rename the module
git -C "$root" show "$release:rtl/rtm_port_ctrl.sv" | sed \
  -e "1c\\
// Release 1.2 RTL at $release, kept only as the reference of the pin proofs\\
// Written by tests/release_1_2/write_reference.sh, with the module renamed _r12" \
  -e 's/\<rtm_port_ctrl\>/rtm_port_ctrl_r12/g' > "$out_dir/rtm_port_ctrl_r12.sv"
echo "write_reference: $out_dir/rtm_port_ctrl_r12.sv"
