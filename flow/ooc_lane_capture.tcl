# Synthesis of camera 0's lane capture with its own pins (flow/ooc_lane_capture.sv)
yosys -import

set out $::env(SYNTH_DIR)
set lattice [exec yosys-config --datdir]/lattice

read_verilog -lib $lattice/cells_io.vh
read_slang --top ooc_lane_capture -v $lattice/cells_bb_ecp5.v \
    rtl/bridge_pkg.sv rtl/cdc/sync_bit.sv rtl/cdc/reset_sync.sv rtl/cdc/status_push.sv \
    rtl/lane_io.sv rtl/lane_pair_aligner.sv rtl/lane_deskew.sv rtl/lane_header_lock.sv \
    rtl/lane_beat_packer.sv rtl/lane_capture.sv rtl/lane_reset_sequencer.sv flow/ooc_lane_capture.sv
hierarchy -check -top ooc_lane_capture

synth_ecp5 -nowidelut -top ooc_lane_capture
tee -q -o $out/stat.txt stat
write_json $out/ooc_lane_capture.json
