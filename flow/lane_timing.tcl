# Synthesis of the lane timing harness, run from the repository root
yosys -import

# Slang sees the ECP5 primitives' parameters only when it reads the library itself
set library [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -v $library rtl/bridge_pkg.sv rtl/cdc/sync_bit.sv rtl/cdc/reset_sync.sv rtl/cdc/status_push.sv \
    rtl/lane_io.sv rtl/lane_pair_aligner.sv rtl/lane_deskew.sv rtl/lane_header_lock.sv rtl/lane_beat_packer.sv \
    rtl/lane_capture.sv rtl/lane_reset_sequencer.sv flow/lane_timing.sv --top lane_timing

synth_ecp5 -nowidelut -top lane_timing -json build/lane_timing/lane_timing.json
tee -q -o build/lane_timing/lane_timing.stat stat
