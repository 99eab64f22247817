# Out-of-context synthesis of one camera's demultiplexer with its upstream Ethernet and control
# FIFOs, run from the repository root. flow/ooc_demux.sv stands in for the deinterleaver and decoder.
read_slang rtl/bridge_pkg.sv rtl/crc32_pkg.sv rtl/cdc/sync_bit.sv rtl/cdc/handshake_capture.sv rtl/cdc/async_packet_fifo.sv rtl/descrambler.sv rtl/dec_line_writer.sv rtl/container_demux.sv rtl/dec_path.sv rtl/eth_upstream.sv rtl/control_upstream.sv flow/ooc_demux.sv --top ooc_demux
synth_ecp5 -nowidelut -top ooc_demux -json build/ooc_demux/ooc_demux.json
tee -o build/ooc_demux/ooc_demux.stat stat
