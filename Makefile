# espanola-rx build, checks and CI

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
export PYTHONDONTWRITEBYTECODE := 1

BUILD ?= build
JOBS ?= 2
CI_JOBS ?= 4
PNR_JOBS ?= 2
SEEDS := 1 2 3 4
SEED := 1

TOP := bridge_top
LPF := constraints/bridge.lpf
FROZEN_PINS := tests/cases/flow/pins_release_1.0.txt
DEVICE := --85k --package CABGA756 --speed 8

PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
CELLS := $(sort $(wildcard sim/cells/*.v))
PIN_PLAN := $(wildcard tools/pin_plan.py)
PIN_DOCS := doc/pin_plan.rst doc/interface.rst doc/specification.rst
CHECKS := $(wildcard flow/*.py) flow/clocks.tsv flow/units.tsv

# A stage runs only when the content of its inputs, this Makefile or its tools changed
STAMP = python3 flow/stamp.py $(BUILD)/$(1)/stamp $(addprefix --input ,Makefile $(2)) $(addprefix --tool ,$(3)) \
	-- $(MAKE) --no-print-directory $(1)-run

.PHONY: ci full lint model sim synth crossings floorplan floorplan-run pack pnr bitstream flowtest crossing-cases mutants clean
.PHONY: fourstate fourstate-run unit-run lint-run model-run sim-run synth-run crossings-run pack-run flowtest-run crossing-cases-run mutants-run
.PHONY: fulllength fulllength-run worstcase worstcase-run framer-long framer-long-run gate gate-run pnr-check $(addprefix pnr-seed,$(SEEDS)) $(addprefix pnr-check-seed,$(SEEDS))

# Continuous integration: everything but place and route and the full-length
# simulation, with the stages that do not depend on each other side by side
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) lint model sim unit fourstate synth crossings floorplan pack flowtest mutants

full: ci pnr bitstream fulllength worstcase framer-long gate

# Lint

lint:
	@$(call STAMP,lint,$(RTL) $(CELLS) $(PIN_PLAN) $(LPF) $(PIN_DOCS) flow/frozen_pins.py $(FROZEN_PINS),verilator)

lint-run:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timing --top-module $(TOP) $(CELLS) $(RTL) 2>&1 | tee $(BUILD)/lint/verilator.log
	$(if $(PIN_PLAN),python3 $(PIN_PLAN) check)
	$(if $(PIN_PLAN),python3 $(PIN_PLAN) selftest)
	python3 flow/frozen_pins.py check --frozen $(FROZEN_PINS)

# Camera model unit tests

model:
	@$(call STAMP,model,model,g++)

model-run:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

# Unit and chain testbenches, side by side

UNIT_SUITES := unit-sys unit-dec unit-dec-stamp unit-lane unit-rs unit-cdc unit-chain unit-eth unit-upstream
.PHONY: unit planted $(UNIT_SUITES)

unit:
	@$(call STAMP,unit,$(RTL) $(CELLS) tests model,verilator iverilog)

unit-run:
	$(MAKE) --no-print-directory -j7 $(UNIT_SUITES)

# Every wrong expectation of tests/cases/planted.tsv must make its unit test
# fail. Outside CI
planted:
	python3 tests/run_planted.py --build $(abspath $(BUILD))/planted

unit-sys:
	$(MAKE) -C tests/sys BUILD=$(abspath $(BUILD))/unit/sys
unit-dec:
	python3 tests/dec/run.py --build $(abspath $(BUILD))/unit/dec
unit-dec-stamp:
	python3 tests/dec/stamp.py --build $(abspath $(BUILD))/unit/dec-stamp
unit-lane:
	LANE_BUILD=$(abspath $(BUILD))/unit/lane tests/lane/run_tests.sh
unit-rs:
	$(MAKE) -C tests/rs_decoder BUILD=$(abspath $(BUILD))/unit/rs_decoder
unit-cdc:
	BUILD=$(abspath $(BUILD))/unit tests/cdc/run.sh
unit-chain:
	$(MAKE) -C tests/chain BUILD=$(abspath $(BUILD))/unit/chain JOBS=2
unit-eth:
	$(MAKE) -C tests/eth BUILD=$(abspath $(BUILD))/unit/eth
unit-upstream:
	$(MAKE) -j2 -C tests/upstream BUILD=$(abspath $(BUILD))/unit/upstream

# Top-level testbench, CI set

sim:
	@$(call STAMP,sim,$(RTL) $(CELLS) tb model,verilator)

sim-run:
	$(MAKE) -f tb/Makefile ci BUILD=$(abspath $(BUILD))/sim JOBS=$(JOBS)

# Four-state run from reset in Icarus: no control output may be X or Z
fourstate:
	@$(call STAMP,fourstate,$(RTL) $(CELLS) tb,yosys iverilog)

fourstate-run:
	$(MAKE) -f tb/Makefile fourstate BUILD=$(abspath $(BUILD))/fourstate

fulllength:
	@$(call STAMP,fulllength,$(RTL) $(CELLS) tb model,verilator)

fulllength-run:
	$(MAKE) -f tb/Makefile fulllength BUILD=$(abspath $(BUILD))/sim JOBS=$(JOBS)

worstcase:
	@$(call STAMP,worstcase,$(RTL) $(CELLS) tb model,verilator)

worstcase-run:
	$(MAKE) -f tb/Makefile worstcase BUILD=$(abspath $(BUILD))/sim JOBS=$(JOBS)

# Seconds of 100 Mb/s downstream Ethernet and control messages through one return framer
framer-long:
	@$(call STAMP,framer-long,$(RTL) tests/eth,verilator)

framer-long-run:
	$(MAKE) -C tests/eth return_framer_long BUILD=$(abspath $(BUILD))/framer-long

# The clean test on the netlist that synth_ecp5 gives
gate:
	@$(call STAMP,gate,$(RTL) $(CELLS) tb model,yosys verilator)

gate-run:
	$(MAKE) -f tb/Makefile gate BUILD=$(abspath $(BUILD))/gate JOBS=$(JOBS)

# Synthesis, with the per-unit utilization taken before flattening

synth:
	@$(call STAMP,synth,$(RTL) flow/synth.tcl flow/utilization.py flow/units.tsv,yosys)

synth-run:
	mkdir -p $(BUILD)/synth
	TOP=$(TOP) SYNTH_DIR=$(BUILD)/synth RTL_SOURCES="$(RTL)" \
		yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 flow/utilization.py --stat $(BUILD)/synth/stat.json | tee $(BUILD)/synth/utilization.txt

# Every path between two clocks in the synthesized netlist, structure only

crossings: synth
	@$(call STAMP,crossings,$(BUILD)/synth/bridge.json $(CHECKS))

crossings-run:
	mkdir -p $(BUILD)/crossings
	python3 flow/check_crossings.py --netlist $(BUILD)/synth/bridge.json \
		--list $(BUILD)/crossings/crossings.tsv | tee $(BUILD)/crossings/report.txt

# The placement regions against the device and the units' sizes, before any placement

FLOORPLAN := flow/floorplan.tsv flow/floorplan.py flow/floorplan_place.py flow/floorplan_report.py flow/utilization.py flow/units.tsv

floorplan: synth
	@$(call STAMP,floorplan,$(BUILD)/synth/stat.json $(FLOORPLAN))

floorplan-run:
	mkdir -p $(BUILD)/floorplan
	python3 flow/floorplan_report.py --stat $(BUILD)/synth/stat.json --output $(BUILD)/floorplan/regions.txt

# Packing, with a legal pin and I/O cell on every port and every clock constraint applied

pack: synth
	@$(call STAMP,pack,$(BUILD)/synth/bridge.json $(LPF) $(CHECKS) $(PIN_PLAN),nextpnr-ecp5)

pack-run:
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/bridge.json --lpf $(LPF) --pack-only \
		--write $(BUILD)/pack/packed.json -l $(BUILD)/pack/nextpnr.log -q
	python3 flow/check_pack.py --packed $(BUILD)/pack/packed.json --log $(BUILD)/pack/nextpnr.log --lpf $(LPF)
	$(if $(PIN_PLAN),python3 $(PIN_PLAN) check --netlist $(BUILD)/synth/bridge.json)

# Place and route on four seeds side by side, each in its own folder

pnr: synth
	$(MAKE) --no-print-directory -j$(PNR_JOBS) $(addprefix pnr-seed,$(SEEDS))
	$(MAKE) --no-print-directory -j$(PNR_JOBS) $(addprefix pnr-check-seed,$(SEEDS))
	python3 flow/seed_summary.py --committed $(SEED) $(addprefix $(BUILD)/pnr/seed,$(SEEDS)) \
		| tee $(BUILD)/pnr/summary.txt
	cp $(BUILD)/pnr/seed$(SEED)/placement.png runs/placement_seed$(SEED).png

# What the placement regions of flow/floorplan.tsv hold: none, blockram or all
# (doc/floorplan.rst, Holding the regions)
PLACEMENT_REGIONS ?= none

$(addprefix pnr-seed,$(SEEDS)): pnr-seed%:
	@python3 flow/stamp.py $(BUILD)/pnr/seed$*/stamp $(addprefix --input ,Makefile $(BUILD)/synth/bridge.json \
		$(BUILD)/synth/stat.json $(LPF) $(filter-out flow/floorplan_report.py,$(FLOORPLAN))) \
		--setting PLACEMENT_REGIONS=$(PLACEMENT_REGIONS) --tool nextpnr-ecp5 \
		-- $(MAKE) --no-print-directory pnr/seed$*-run PNR_SEED=$*

# nextpnr exits non-zero when a clock fails, and the checks must still read
# that run, so every exit code is kept in the seed folder for the summary
SEED_DIR = $(BUILD)/pnr/seed$(PNR_SEED)

pnr/seed%-run:
	mkdir -p $(SEED_DIR)
	status=0; FLOW_DIR=flow FLOORPLAN_TABLE=flow/floorplan.tsv FLOORPLAN_UNITS=flow/units.tsv \
		FLOORPLAN_STAT=$(BUILD)/synth/stat.json FLOORPLAN_HOLD=$(PLACEMENT_REGIONS) \
		nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/bridge.json --lpf $(LPF) \
		$(if $(filter-out none,$(PLACEMENT_REGIONS)),--pre-place flow/floorplan_place.py) \
		--placer static --seed $(PNR_SEED) --report $(SEED_DIR)/report.json --detailed-timing-report \
		--write $(SEED_DIR)/routed.json --textcfg $(SEED_DIR)/bridge.config -l $(SEED_DIR)/nextpnr.log -q \
		|| status=$$?; echo $$status > $(SEED_DIR)/nextpnr.status

$(addprefix pnr-check-seed,$(SEEDS)): pnr-check-seed%:
	$(MAKE) --no-print-directory pnr-check PNR_SEED=$*

# The clock arrival per clock pin comes from nextpnr's own delay model of the
# routed clock nets, and the timing check fails without it
pnr-check:
	rm -f $(SEED_DIR)/clock_network.json
	status=0; CLOCK_NETWORK_OUT=$(SEED_DIR)/clock_network.json nextpnr-ecp5 $(DEVICE) --json $(SEED_DIR)/routed.json \
		--run flow/clock_network.py -l $(SEED_DIR)/clock_network.log -q || status=$$?; \
		echo $$status > $(SEED_DIR)/clock_network.status
	status=0; python3 flow/check_timing.py --report $(SEED_DIR)/report.json --log $(SEED_DIR)/nextpnr.log \
		--netlist $(SEED_DIR)/routed.json --clock-network $(SEED_DIR)/clock_network.json \
		--json $(SEED_DIR)/timing.json > $(SEED_DIR)/timing.txt \
		|| status=$$?; echo $$status > $(SEED_DIR)/timing.status
	status=0; python3 flow/check_crossings.py --netlist $(SEED_DIR)/routed.json --report $(SEED_DIR)/report.json \
		--list $(SEED_DIR)/crossings.tsv > $(SEED_DIR)/crossings.txt \
		|| status=$$?; echo $$status > $(SEED_DIR)/crossings.status
	$(if $(PIN_PLAN),status=0; python3 $(PIN_PLAN) check --pnr-log $(SEED_DIR)/nextpnr.log > $(SEED_DIR)/pin_plan.txt 2>&1 \
		|| status=$$?; echo $$status > $(SEED_DIR)/pin_plan.status)
	status=0; python3 flow/floorplan_report.py --netlist $(SEED_DIR)/routed.json --stat $(BUILD)/synth/stat.json \
		--held $(PLACEMENT_REGIONS) --output $(SEED_DIR)/floorplan.txt || status=$$?; echo $$status > $(SEED_DIR)/floorplan.status
	python3 flow/placement_png.py --netlist $(SEED_DIR)/routed.json --stat $(BUILD)/synth/stat.json --regions flow/floorplan.tsv \
		--title "bridge_top seed $(PNR_SEED)" --output $(SEED_DIR)/placement.png

# Bitstream of the committed seed

bitstream: pnr
	mkdir -p $(BUILD)/bitstream
	ecppack --input $(BUILD)/pnr/seed$(SEED)/bridge.config --bit $(BUILD)/bitstream/bridge.bit
	ls -l $(BUILD)/bitstream/bridge.bit

# The checks' own tests on small designs and on bad reports

flowtest:
	@$(call STAMP,flowtest,$(CHECKS) tests/cases/flow rtl/cdc,yosys nextpnr-ecp5)

flowtest-run:
	python3 flow/test_checks.py --build $(BUILD)/flowtest

crossing-cases:
	@$(call STAMP,crossing-cases,$(CHECKS) tests/cases/flow rtl/cdc,yosys)

crossing-cases-run:
	python3 flow/test_checks.py --build $(BUILD)/crossing-cases cdc

# Planted bugs, each in its own copy of the tree under build/mutants

mutants: lint model pack flowtest floorplan
	@$(call STAMP,mutants,$(RTL) $(CELLS) $(LPF) $(CHECKS) $(FLOORPLAN) flow/mutations.tsv tests tb model tools)

mutants-run:
	python3 flow/mutate.py run --build $(BUILD) --jobs $(JOBS)

clean:
	rm -rf $(BUILD)/lint $(BUILD)/model $(BUILD)/sim $(BUILD)/synth $(BUILD)/crossings $(BUILD)/pack \
		$(BUILD)/pnr $(BUILD)/bitstream $(BUILD)/flowtest $(BUILD)/crossing-cases $(BUILD)/mutants $(BUILD)/fulllength \
		$(BUILD)/worstcase $(BUILD)/framer-long $(BUILD)/gate
