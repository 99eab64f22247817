# Top-level testbench. Run from the repository root as `make -f tb/Makefile <target>`.

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tb
JOBS  ?= 2
TEST  ?= clean

RTL_PACKAGES  := $(sort $(wildcard $(ROOT)/rtl/*_pkg.sv))
RTL           := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/cdc/*.sv)))
CELLS         := $(sort $(wildcard $(ROOT)/sim/cells/*.v))
WRAPPER       := $(ROOT)/tb/tb_top.sv
BENCH         := $(sort $(wildcard $(ROOT)/tb/*.cpp))
MODEL         := $(sort $(wildcard $(ROOT)/model/src/*.cpp))
HEADERS       := $(wildcard $(ROOT)/tb/*.h $(ROOT)/model/include/camera_model/*.hpp)
LIST          := $(ROOT)/tb/tests.txt
VERILATOR_ROOT := $(shell verilator --getenv VERILATOR_ROOT)

# The bench delays each data pin by the DELAYF tap times the step that the
# cell model states, so the step is read from the model itself
DELAYF_STEP_PS := $(shell sed -n 's/.*localparam real *TAP_STEP_PS *= *\([0-9.]*\).*/\1/p' $(ROOT)/sim/cells/DELAYF.v)

# The design is verilated into a library once per RTL change; the bench and
# the camera model are compiled and linked against it.
# The design's C++ is split and compiled with light optimization: one
# unsplit file at -Os took over 40 minutes to compile, the split build at -O1
# under 4 minutes, and the CI set then ran in 54 s on 8 jobs.
VERILATE := verilator --cc --build --timing -O3 -Wno-fatal --top-module tb_top -j $(JOBS) --timescale 1ps/1ps \
	--output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"
RUNTIME  := verilated.cpp verilated_dpi.cpp verilated_timing.cpp verilated_threads.cpp
CXXFLAGS := -O2 -std=gnu++20 -fcoroutines -faligned-new -Wall -Wno-unused-parameter \
	-I$(VERILATOR_ROOT)/include -I$(VERILATOR_ROOT)/include/vltstd -I$(ROOT)/model/include -I$(ROOT)/tb \
	-DVM_TIMING=1 -DVM_TRACE=0 -DVM_SC=0 -DDELAYF_STEP_PS=$(DELAYF_STEP_PS)
LDLIBS   := -pthread -lpthread -latomic

RUN_TESTS := python3 $(ROOT)/tb/run_tests.py --list $(LIST) --jobs $(JOBS)

.PHONY: build ci run selftest selftest_ethernet fulllength worstcase coverage gate fourstate clean

# variant(name, verilator options, defines, extra runtime sources, design sources)
define variant
$(BUILD)/$(1)/obj/Vtb_top__ALL.a: $(5) $(CELLS) $(WRAPPER) $(ROOT)/tb/Makefile
	@test -n "$(DELAYF_STEP_PS)" || { echo "no TAP_STEP_PS in sim/cells/DELAYF.v"; exit 1; }
	mkdir -p $(BUILD)/$(1)
	$(VERILATE) $(2) --Mdir $(BUILD)/$(1)/obj $(5) $(CELLS) $(WRAPPER) > $(BUILD)/$(1)/verilate.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/verilate.log; exit 1; }
	@# Verilator leaves the library alone when nothing in it changed
	@touch $$@

$(BUILD)/$(1)/bench/%.o: $(ROOT)/tb/%.cpp $(HEADERS) $(BUILD)/$(1)/obj/Vtb_top__ALL.a
	@mkdir -p $$(dir $$@)
	$(CXX) $(CXXFLAGS) $(3) -I$(BUILD)/$(1)/obj -c $$< -o $$@

$(BUILD)/$(1)/model/%.o: $(ROOT)/model/src/%.cpp $(HEADERS)
	@mkdir -p $$(dir $$@)
	$(CXX) $(CXXFLAGS) -c $$< -o $$@

$(BUILD)/$(1)/runtime/%.o: $(VERILATOR_ROOT)/include/%.cpp $(BUILD)/$(1)/obj/Vtb_top__ALL.a
	@mkdir -p $$(dir $$@)
	$(CXX) $(CXXFLAGS) $(3) -I$(BUILD)/$(1)/obj -c $$< -o $$@

$(BUILD)/$(1)/Vtb_top: $(BENCH:$(ROOT)/tb/%.cpp=$(BUILD)/$(1)/bench/%.o) \
		$(MODEL:$(ROOT)/model/src/%.cpp=$(BUILD)/$(1)/model/%.o) \
		$(patsubst %.cpp,$(BUILD)/$(1)/runtime/%.o,$(RUNTIME) $(4)) $(BUILD)/$(1)/obj/Vtb_top__ALL.a
	$(CXX) $$^ $(LDLIBS) -o $$@
endef

$(eval $(call variant,rtl,,-DVM_COVERAGE=0,,$(RTL)))
$(eval $(call variant,coverage,--coverage-line,-DVM_COVERAGE=1,verilated_cov.cpp,$(RTL)))

build: $(BUILD)/rtl/Vtb_top

# The CI set, each test in its own process
ci: $(BUILD)/rtl/Vtb_top
	$(RUN_TESTS) --binary $< --logs $(BUILD)/logs --group ci

# One named test: make -f tb/Makefile run TEST=dropout
run: $(BUILD)/rtl/Vtb_top
	$(RUN_TESTS) --binary $< --logs $(BUILD)/logs $(TEST)

# The checks must catch an altered pixel, VFLAG, frame status and frame end,
# a stamp 25 counts off, a word in a frame's lead, VD between two lines, a
# BLANK flag on a frame of video, an altered FRAME_INFO read and a TIME_COUNT
# read 1,000 counts off
SELFTEST := clean:pixel:"FAIL pixel" clean:flag:"FAIL VFLAG" clean:status:"FAIL frame status" \
	clean:frame:"FAIL frame" clean:stamp:"FAIL stamp:" clean:lead:"FAIL stamp words" \
	clean:gap:"FAIL VD outside VLV" clean:blank_flag:"FAIL stamp flags" \
	clean:frame_registers:"FAIL frame registers" timestamps:time_read:"FAIL TIME_COUNT"

selftest: $(BUILD)/rtl/Vtb_top
	@mkdir -p $(BUILD)/logs
	@for case in $(SELFTEST); do \
		test=$${case%%:*}; rest=$${case#*:}; kind=$${rest%%:*}; expected=$${rest#*:}; \
		log=$(BUILD)/logs/selftest_$$kind.log; \
		if $< --list $(LIST) --test $$test --set tamper=$$kind --set frames=2 --set register_ports=1 > $$log 2>&1; then \
			echo "selftest: the checks passed a tampered $$kind"; exit 1; fi; \
		grep -q "^$$expected" $$log || { echo "selftest: a tampered $$kind failed for another reason"; \
			tail -5 $$log; exit 1; }; \
		echo "selftest: tampered $$kind caught: $$(grep -m1 "^$$expected" $$log)"; \
	done

# The Ethernet and mailbox checks must catch an altered RGMII byte, a cut
# frame without TX_ER, a late frame after it, a frame that must never leave,
# an overflow count, an altered message, a frame that lost its VLAN tag and
# a VLAN_EVENTS count
ETHERNET_SELFTEST := ethernet_upstream:rgmii_byte:"FAIL merge" merge_fifo_reset:rgmii_error:"FAIL TX_ER" \
	merge_fifo_reset:rgmii_late:"FAIL grant" ethernet_bad_fcs_up:rgmii_inject:"FAIL never sent" \
	ethernet_dropout:rgmii_inject:"FAIL never sent" ethernet_upstream_uniform:up_overflow:"FAIL UP_DROPS" \
	control_upstream:mailbox_byte:"FAIL control" vlan:rgmii_untag:"FAIL merge" vlan:vlan_events:"FAIL VLAN_EVENTS"

selftest_ethernet: $(BUILD)/rtl/Vtb_top
	@mkdir -p $(BUILD)/logs
	@for case in $(ETHERNET_SELFTEST); do \
		test=$${case%%:*}; rest=$${case#*:}; kind=$${rest%%:*}; expected=$${rest#*:}; \
		log=$(BUILD)/logs/selftest_$${test}_$$kind.log; \
		if $< --list $(LIST) --test $$test --set tamper=$$kind > $$log 2>&1; then \
			echo "selftest: $$test passed with $$kind"; exit 1; fi; \
		grep -q "^$$expected" $$log || { echo "selftest: $$test with $$kind failed for another reason"; \
			tail -5 $$log; exit 1; }; \
		echo "selftest: $$test with $$kind caught: $$(grep -m1 "^$$expected" $$log)"; \
	done

# One whole frame of 1,536 lines on all four cameras, outside CI
fulllength: $(BUILD)/rtl/Vtb_top
	$(RUN_TESTS) --binary $< --logs $(BUILD)/logs --timeout 14400 fulllength

# The worst-case latency and recovery runs, outside CI
WORSTCASE := lost_lines_latency switch_latency recovery_worst

worstcase: $(BUILD)/rtl/Vtb_top
	$(RUN_TESTS) --binary $< --logs $(BUILD)/logs --timeout 900 $(WORSTCASE)

# Line coverage of rtl/ over the CI set
coverage: $(BUILD)/coverage/Vtb_top
	rm -rf $(BUILD)/coverage/data
	mkdir -p $(BUILD)/coverage/data
	-$(RUN_TESTS) --binary $< --logs $(BUILD)/coverage/logs --group ci --coverage $(BUILD)/coverage/data
	python3 $(ROOT)/tb/line_coverage.py --data $(BUILD)/coverage/data --rtl $(ROOT)/rtl --report $(BUILD)/coverage/report \
		--units $(ROOT)/flow/units.tsv

# Yosys reads the RTL as the synthesis flow does: the primitives' parameters
# from the library, the I/O buffers as modules
LATTICE   := $(shell yosys-config --datdir)/lattice
READ_RTL  := read_verilog -lib $(LATTICE)/cells_io.vh; read_slang --keep-hierarchy --top bridge_top -v $(LATTICE)/cells_bb_ecp5.v $(RTL)

# Four-state run from reset in Icarus, on the RTL as yosys elaborates it
# (Icarus cannot parse some of the SystemVerilog in rtl/)
# Processes only, with no optimization or mapping, so that every X of the source survives
$(BUILD)/fourstate/bridge_rtl.v: $(RTL) $(ROOT)/tb/Makefile
	mkdir -p $(BUILD)/fourstate
	yosys -q -l $(BUILD)/fourstate/yosys.log \
		-p "$(READ_RTL); hierarchy -check -top bridge_top; proc; bwmuxmap; write_verilog -noattr $@"

$(BUILD)/fourstate/sim: $(BUILD)/fourstate/bridge_rtl.v $(CELLS) $(ROOT)/tb/fourstate_tb.sv
	iverilog -g2012 -o $@ -s fourstate_tb $^

fourstate: $(BUILD)/fourstate/sim
	@test "$$(vvp -n $< +end_ps=2000000 +check_from_ps=0 | grep -c '^PASS')" = 0 \
		|| { echo "the four-state check passed with outputs checked from time 0"; exit 1; }
	vvp -n $< | tee $(BUILD)/fourstate/run.log
	grep -q "^PASS four-state" $(BUILD)/fourstate/run.log

# Gate-level smoke test: the clean test on the synthesized netlist, with the
# yosys cell library and our I/O cell models. The library's DP16KD is an empty
# black box, so a copy of the library without it is made in the build folder
# and tb/gate_cells.v models the block RAM.
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5/cells_sim.v
GATE_CELLS  := $(BUILD)/gate/cells_sim_no_bram.v

$(GATE_CELLS): $(YOSYS_CELLS) $(ROOT)/tb/Makefile
	mkdir -p $(dir $@)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  cut, count = re.subn(r'\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule', '', text, count=1, flags=re.S); \
	  sys.exit('no DP16KD black box in ' + sys.argv[1]) if count != 1 else open(sys.argv[2], 'w').write(cut)" $< $@

$(BUILD)/gate/bridge_netlist.v: $(RTL) $(ROOT)/tb/Makefile
	mkdir -p $(BUILD)/gate
	yosys -q -l $(BUILD)/gate/yosys.log \
		-p "$(READ_RTL); hierarchy -check -top bridge_top; synth_ecp5 -nowidelut -top bridge_top; write_verilog -noattr $@"

$(eval $(call variant,gate,-DGATE_LEVEL -Wno-lint -Wno-style -I$(dir $(YOSYS_CELLS)),-DVM_COVERAGE=0,,$(BUILD)/gate/bridge_netlist.v $(GATE_CELLS) $(ROOT)/tb/gate_cells.v))

gate: $(BUILD)/gate/Vtb_top
	$(RUN_TESTS) --binary $< --logs $(BUILD)/gate/logs --timeout 14400 clean

clean:
	rm -rf $(BUILD)
