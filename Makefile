BUILD ?= build
RTL := $(shell cat rtl/files.f)
ECP5_MODELS := $(wildcard sim/ecp5/*.v)
SEED ?= $(shell cat flow/seed)

.PHONY: all lint lint-verilator lint-slang lint-icarus refmodel coefficients sim sim-ci coverage synth pack pnr pnr-seeds ooc ooc-capture model release ci clean

all: lint refmodel sim-ci synth pack

# lint
lint: lint-verilator lint-slang lint-icarus

lint-verilator:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module ussuri_bf_top rtl/lint.vlt $(RTL) $(ECP5_MODELS)

lint-slang:
	mkdir -p $(BUILD)/lint
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --top ussuri_bf_top $(RTL)"

lint-icarus:
	mkdir -p $(BUILD)/lint
	iverilog -g2012 -o $(BUILD)/lint/icarus.vvp -s ussuri_bf_top $(RTL) $(ECP5_MODELS)

# reference model
coefficients:
	python3 refmodel/gen_coefficients.py

refmodel:
	python3 refmodel/gen_coefficients.py --check
	python3 -m unittest discover -s refmodel/tests -t refmodel

# simulation
sim:
	python3 scripts/run_case.py --all

sim-ci:
	python3 scripts/run_case.py --ci

# line coverage of the RTL over every top-level case; the report fails on a failed case as well as on the bar
COVERAGE_BAR ?= 90

coverage:
	mkdir -p $(BUILD)/coverage
	python3 scripts/run_case.py --coverage --all --jobs 3 --build-jobs 3 > $(BUILD)/coverage/cases.log 2>&1; \
	python3 scripts/coverage_report.py --log $(BUILD)/coverage/cases.log --bar $(COVERAGE_BAR)

# implementation
synth:
	BUILD=$(BUILD)/flow flow/synth.sh
	python3 flow/abc_check.py $(BUILD)/flow/synth.log
	python3 flow/sync_copies.py $(BUILD)/flow/ussuri_bf.json

pack: synth
	BUILD=$(BUILD)/flow flow/pnr.sh --pack-only
	python3 flow/multiplier_ties.py --top top $(BUILD)/flow/packed.json

pnr: synth
	BUILD=$(BUILD)/flow SEED=$(SEED) flow/pnr.sh

# the committed seed and the other three of seeds 1 to 4 side by side on one synthesis, judged together;
# a seed still routing at the time-out counts as failed
PNR_SEEDS_TIMEOUT ?= 14400

pnr-seeds: synth
	python3 scripts/pnr_seeds.py --build $(BUILD)/flow --timeout $(PNR_SEEDS_TIMEOUT)

# every unit is timed even when an earlier one misses its target; the host
# port is placed on three seeds side by side and must meet on all three
HOST_PORT_SEEDS ?= 1 2 3

ooc:
	status=0; \
	BUILD=$(BUILD)/ooc flow/ooc.sh polyphase_filter 133 || status=1; \
	BUILD=$(BUILD)/ooc flow/ooc.sh real_dft 133 || status=1; \
	BUILD=$(BUILD)/ooc flow/ooc.sh beamformer 133 || status=1; \
	FILES=$(CURDIR)/tb/unit/mac/ooc_files.f BUILD=$(BUILD)/ooc flow/ooc.sh mac_layer 167 || status=1; \
	pids=""; \
	for seed in $(HOST_PORT_SEEDS); do \
	  mkdir -p $(BUILD)/ooc/seed$$seed; \
	  SEED=$$seed FILES=$(CURDIR)/tb/unit/host/ooc_files.f BUILD=$(BUILD)/ooc/seed$$seed \
	    flow/ooc.sh host_port 167 > $(BUILD)/ooc/seed$$seed/host_port.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(HOST_PORT_SEEDS); do echo "host_port seed $$seed"; cat $(BUILD)/ooc/seed$$seed/host_port.txt; done; \
	BUILD=$(BUILD)/ooc flow/ooc.sh snapshot_buffer 133 || status=1; \
	BUILD=$(BUILD)/ooc flow/ooc.sh power_monitor 133 || status=1; \
	FILES=$(CURDIR)/tb/unit/crossing/ooc_files.f BUILD=$(BUILD)/ooc flow/ooc.sh host_path 133 || status=1; \
	exit $$status

# the capture path's units: training at 200 MHz, the crossing at 200 and 133 MHz with its crossing bounds
ooc-capture:
	BUILD=$(BUILD)/ooc bash tb/unit/capture/timing.sh

# smoke case on the synthesized netlist, and the four-state run of the top level in Icarus
.PHONY: netlist-smoke four-state mult-model

netlist-smoke: synth
	python3 scripts/netlist_smoke.py --netlist $(BUILD)/flow/ussuri_bf_netlist.v

four-state:
	python3 scripts/four_state.py

mult-model:
	$(MAKE) -C tb mult-model

# every result from the committed files, summary in build/release/summary.txt
release:
	python3 scripts/release.py

# protocol models
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C models

ci:
	python3 scripts/ci.py

clean:
	rm -rf $(BUILD)/*
