# Unit tests of the upstream Ethernet and control units: make -C tests/upstream
# RTL selects the source tree, so the tests can run against another checkout.
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/upstream
RTL   ?= $(ROOT)/rtl
JOBS  ?= 2

CDC   := $(RTL)/cdc/sync_bit.sv $(RTL)/cdc/handshake_capture.sv $(RTL)/cdc/async_packet_fifo.sv
CRC   := $(RTL)/crc32_pkg.sv
HELP  := $(ROOT)/tests/eth/checks.svh $(ROOT)/tests/eth/ethernet.svh payload_stream.svh

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ps/1fs --no-sched-zero-delay --output-split-cfuncs 0 \
                   --x-assign unique --x-initial unique -I$(CURDIR) -I$(ROOT)/tests/eth

TESTS := eth_upstream control_upstream

.PHONY: all test $(TESTS) clean

all: test

test: $(TESTS)

# The mailbox bench starts every flop without a reset at a random value, so
# its power-up check sees what a reset leaves behind
RUN_ARGS_control_upstream := +verilator+rand+reset+2

$(TESTS): %: $(BUILD)/%/Vtb
	$< $(RUN_ARGS_$*)

$(BUILD)/eth_upstream/Vtb: tb_eth_upstream.sv $(HELP) $(CRC) $(CDC) $(RTL)/eth_upstream.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_eth_upstream -o Vtb \
	  $(CRC) $(CDC) $(RTL)/eth_upstream.sv tb_eth_upstream.sv

$(BUILD)/control_upstream/Vtb: tb_control_upstream.sv $(HELP) $(CRC) $(CDC) $(RTL)/control_upstream.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_control_upstream -o Vtb \
	  $(CRC) $(CDC) $(RTL)/control_upstream.sv tb_control_upstream.sv

clean:
	rm -rf $(BUILD)
