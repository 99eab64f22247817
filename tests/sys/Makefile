# Unit tests of the sys_clk side: make -C tests/sys
ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/sys
RTL    := $(ROOT)/rtl
JOBS   ?= 2

PACKAGE := $(RTL)/bridge_pkg.sv
CDC     := $(RTL)/cdc/sync_bit.sv $(RTL)/cdc/status_push.sv

VIDEO_RTL   := $(RTL)/video_line_buffer.sv $(RTL)/video_port.sv
MARKS_RTL   := $(RTL)/cdc/handshake_capture.sv $(RTL)/stamp_marks.sv
MONITOR_RTL := $(RTL)/clock_divider.sv $(RTL)/clock_monitor.sv
SPI_RTL     := $(RTL)/spi_slave.sv $(RTL)/regs_camera.sv $(RTL)/regs_mailbox.sv $(RTL)/mdio_master.sv \
               $(RTL)/spi_regs.sv

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ps/1fs --no-sched-zero-delay --output-split-cfuncs 0 \
                   --x-assign unique --x-initial unique

TESTS := clock_monitor video_port spi_regs reset_x

.PHONY: all lint test $(TESTS) mutants ooc clean

all: lint test

test: $(TESTS)

lint:
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(RTL)/cdc/sync_bit.sv $(VIDEO_RTL) --top-module video_port
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(RTL)/cdc/sync_bit.sv $(SPI_RTL) --top-module spi_regs
	verilator --lint-only -Wall lint.vlt $(RTL)/cdc/sync_bit.sv $(MONITOR_RTL) --top-module clock_monitor
	verilator --lint-only -Wall lint.vlt $(RTL)/clock_divider.sv --top-module clock_divider
	verilator --lint-only -Wall lint.vlt $(RTL)/cdc/sync_bit.sv $(MARKS_RTL) --top-module stamp_marks
	yosys -q -p "read_slang $(PACKAGE) $(RTL)/cdc/sync_bit.sv $(VIDEO_RTL) $(MONITOR_RTL) $(SPI_RTL) $(MARKS_RTL); hierarchy -check -top video_port"

clock_monitor: $(BUILD)/tb_clock_monitor/Vtb_clock_monitor
	$<

video_port: $(BUILD)/tb_video_port/Vtb_video_port
	$<

spi_regs: $(BUILD)/tb_spi_regs/Vtb_spi_regs
	$<

$(BUILD)/tb_clock_monitor/Vtb_clock_monitor: tb_clock_monitor.sv $(MONITOR_RTL) $(CDC)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_clock_monitor -o $(@F) \
	  $(CDC) $(MONITOR_RTL) tb_clock_monitor.sv

$(BUILD)/tb_video_port/Vtb_video_port: tb_video_port.sv $(VIDEO_RTL) $(CDC) $(PACKAGE)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_video_port -o $(@F) \
	  $(PACKAGE) $(CDC) $(VIDEO_RTL) tb_video_port.sv

$(BUILD)/tb_spi_regs/Vtb_spi_regs: tb_spi_regs.sv $(SPI_RTL) $(CDC) $(PACKAGE)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_spi_regs -o $(@F) \
	  $(PACKAGE) $(CDC) $(SPI_RTL) tb_spi_regs.sv

# Icarus, four-state
reset_x: tb_reset_x.sv $(VIDEO_RTL) $(MONITOR_RTL) $(SPI_RTL) $(MARKS_RTL) $(PACKAGE)
	mkdir -p $(BUILD)/icarus
	rm -f $(BUILD)/icarus/tb_reset_x.vvp
	iverilog -g2012 -o $(BUILD)/icarus/tb_reset_x.vvp -s tb_reset_x \
	  $(PACKAGE) $(RTL)/cdc/sync_bit.sv $(VIDEO_RTL) $(MONITOR_RTL) $(SPI_RTL) $(MARKS_RTL) tb_reset_x.sv \
	  > $(BUILD)/icarus/tb_reset_x.log 2>&1 || { cat $(BUILD)/icarus/tb_reset_x.log; exit 1; }
	@# Icarus notes that an always_comb over a packed array is sensitive to all of it
	@grep -v 'sorry: constant selects' $(BUILD)/icarus/tb_reset_x.log || true
	vvp -n $(BUILD)/icarus/tb_reset_x.vvp

# Planted bugs, each caught by its test
mutants:
	python3 mutants.py

# Out-of-context timing at a third above the running clocks
ooc:
	BUILD=$(BUILD) ooc/run_ooc.sh

clean:
	rm -rf $(BUILD)/tb_*
