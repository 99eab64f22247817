#!/usr/bin/env bash
# Out-of-context synthesis and place and route of video_port, stamp_marks and spi_regs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/sys}/ooc
seed=${SEED:-1}
mkdir -p "$build"

rtl=$root/rtl
common="$rtl/bridge_pkg.sv $rtl/cdc/sync_bit.sv"
video="$rtl/video_line_buffer.sv $rtl/video_port.sv"
registers="$rtl/spi_slave.sv $rtl/regs_camera.sv $rtl/regs_mailbox.sv $rtl/mdio_master.sv $rtl/spi_regs.sv"
marks="$rtl/cdc/handshake_capture.sv $rtl/stamp_marks.sv"

# synthesis
yosys -q -l "$build/video_port.yosys.log" \
  -p "read_slang $common $video; synth_ecp5 -top video_port -json $build/video_port.json; tee -o $build/video_port.stat stat"
yosys -q -l "$build/spi_regs.yosys.log" \
  -p "read_slang $common $registers; synth_ecp5 -top spi_regs -json $build/spi_regs.json; tee -o $build/spi_regs.stat stat"
yosys -q -l "$build/stamp_marks.yosys.log" \
  -p "read_slang $common $marks; synth_ecp5 -top stamp_marks -json $build/stamp_marks.json; tee -o $build/stamp_marks.stat stat"

# Place and route, clocks on general routing because there is no global
# buffer. A missed clock ends nextpnr with an error, so its status is kept for
# the check rather than stopping the script.
for unit in video_port stamp_marks spi_regs; do
  status=0
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" --out-of-context \
    --json "$build/$unit.json" --pre-pack "$here/${unit}_clocks.py" \
    --log "$build/$unit.nextpnr.log" -q || status=$?
  echo "$status" > "$build/$unit.nextpnr.status"
done

python3 "$here/check_ooc.py" "$build"
