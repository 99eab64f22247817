# Unit tests of the Ethernet, return-channel and PHY management units: make -C tests/eth
# RTL selects the source tree, so the tests can run against another checkout.
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/eth
RTL   ?= $(ROOT)/rtl
JOBS  ?= 2

CDC     := $(RTL)/cdc/sync_bit.sv $(RTL)/cdc/reset_sync.sv $(RTL)/cdc/reset_bridge.sv
FIFOS   := $(RTL)/cdc/handshake_capture.sv $(RTL)/cdc/async_packet_fifo.sv $(RTL)/sync_packet_fifo.sv
CRC     := $(RTL)/crc32_pkg.sv

TRANSMIT_RTL := $(RTL)/eth_transmit.sv
TABLE_RTL    := $(RTL)/eth_address_table.sv
RECEIVE_RTL  := $(RTL)/eth_receive.sv $(RTL)/eth_downstream.sv
FRAMER_RTL   := $(RTL)/return_framer.sv
MDIO_RTL     := $(RTL)/mdio_master.sv

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ps/1fs --no-sched-zero-delay --output-split-cfuncs 0 \
                   --x-assign unique --x-initial unique -I$(CURDIR)

TESTS := sync_packet_fifo async_packet_fifo eth_transmit eth_address_table eth_receive \
         return_framer mdio_master eth_vlan_transmit eth_vlan_receive

.PHONY: all test $(TESTS) return_framer_long clean

all: test

test: $(TESTS)

$(TESTS): %: $(BUILD)/%/Vtb
	$< $(PLUSARGS)

$(BUILD)/sync_packet_fifo/Vtb: tb_packet_fifo.sv checks.svh $(FIFOS)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -DSYNC_FIFO --Mdir $(@D) --top-module tb_packet_fifo -o Vtb \
	  $(CDC) $(FIFOS) tb_packet_fifo.sv

$(BUILD)/async_packet_fifo/Vtb: tb_packet_fifo.sv checks.svh $(FIFOS)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_packet_fifo -o Vtb \
	  $(CDC) $(FIFOS) tb_packet_fifo.sv

$(BUILD)/eth_transmit/Vtb: tb_eth_transmit.sv checks.svh ethernet.svh $(CRC) $(TRANSMIT_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_eth_transmit -o Vtb \
	  $(CRC) $(CDC) $(FIFOS) $(TRANSMIT_RTL) tb_eth_transmit.sv

$(BUILD)/eth_address_table/Vtb: tb_eth_address_table.sv checks.svh $(TABLE_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_eth_address_table -o Vtb \
	  $(TABLE_RTL) tb_eth_address_table.sv

$(BUILD)/eth_receive/Vtb: tb_eth_receive.sv checks.svh ethernet.svh $(CRC) $(RECEIVE_RTL) $(TABLE_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_eth_receive -o Vtb \
	  $(CRC) $(CDC) $(FIFOS) $(RECEIVE_RTL) $(TABLE_RTL) tb_eth_receive.sv

$(BUILD)/return_framer/Vtb: tb_return_framer.sv checks.svh ethernet.svh $(CRC) $(FRAMER_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_return_framer -o Vtb \
	  $(CRC) $(CDC) $(FIFOS) $(FRAMER_RTL) tb_return_framer.sv

# VLAN tags. +fault=NAME plants a wrong expectation (tests/cases/planted.tsv).
# These benches simulate for a second at most, so they are compiled without
# optimization to save build time.
QUICK_FLAGS := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
$(BUILD)/eth_vlan_transmit/Vtb: tb_eth_vlan_transmit.sv checks.svh ethernet.svh vlan.svh $(CRC) $(TRANSMIT_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(QUICK_FLAGS) --Mdir $(@D) --top-module tb_eth_vlan_transmit -o Vtb \
	  $(CRC) $(CDC) $(FIFOS) $(TRANSMIT_RTL) tb_eth_vlan_transmit.sv

$(BUILD)/eth_vlan_receive/Vtb: tb_eth_vlan_receive.sv checks.svh ethernet.svh vlan.svh $(CRC) $(RECEIVE_RTL) $(TABLE_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(QUICK_FLAGS) --Mdir $(@D) --top-module tb_eth_vlan_receive -o Vtb \
	  $(CRC) $(CDC) $(FIFOS) $(RECEIVE_RTL) $(TABLE_RTL) tb_eth_vlan_receive.sv

# Seconds of 100 Mb/s with control messages, outside the unit set
return_framer_long: $(BUILD)/return_framer_long/Vtb
	$< +seconds=$(SECONDS)

SECONDS ?= 3

$(BUILD)/return_framer_long/Vtb: tb_return_framer.sv checks.svh ethernet.svh $(CRC) $(FRAMER_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -DFRAMER_LONG --Mdir $(@D) --top-module tb_return_framer -o Vtb \
	  $(CRC) $(CDC) $(FIFOS) $(FRAMER_RTL) tb_return_framer.sv

$(BUILD)/mdio_master/Vtb: tb_mdio_master.sv checks.svh $(MDIO_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_mdio_master -o Vtb \
	  $(CDC) $(MDIO_RTL) tb_mdio_master.sv

clean:
	rm -rf $(BUILD)
