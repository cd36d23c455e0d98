SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
export TMPDIR := /tmp
JOBS ?= 4

# SOURCES
PKG_SRC    := rtl/pkg/hi_pkg.sv $(filter-out rtl/pkg/hi_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
COMMON_SRC := $(sort $(wildcard rtl/common/*.sv))
ENGINE_SRC := $(filter-out $(PKG_SRC),$(sort $(wildcard rtl/engine/*.sv)))
CORE_SRC   := $(filter-out $(PKG_SRC),$(sort $(wildcard rtl/core/*.sv)))
SHELL_SRC  := $(filter-out $(PKG_SRC),$(sort $(wildcard rtl/shell/*.sv)))
TOP_SRC    := rtl/top/hi_top.sv
RTL_SRC    := $(PKG_SRC) $(COMMON_SRC) $(ENGINE_SRC) $(CORE_SRC) $(SHELL_SRC) $(TOP_SRC)
PRIM_SRC   := $(sort $(wildcard rtl/prim/*.sv))
LPF        := constraints/hi_top.lpf

# the primitives are read by slang itself, so their parameters are known. The
# library has no such declaration of the slice cells (LUT4, PFUMX, L6MUX21),
# so flow/ecp5_slice_bb.v declares them.
ECP5_CELLS := -v $(shell yosys-config --datdir)/ecp5/cells_bb.v,flow/ecp5_slice_bb.v
ECP5_SIM_CELLS := read_verilog -lib +/ecp5/cells_sim.v

.PHONY: all ci docs lint rdc corpus corpus-full refmodel model-check model-check-full model \
        unit top-sim fourstate fourstate-netlist synth pack pins mutants release pnr-a pnr-b clean

all: ci

ci:
	scripts/ci.sh

# DOCUMENTS
docs:
	python3 scripts/check_docs.py

# LINT
lint: | $(BUILD)/lint
	verilator --lint-only -Wall -Wno-MULTITOP --timescale 1ps/1ps --top-module hi_top -GVARIANT=0 \
	  flow/lint.vlt $(RTL_SRC) $(PRIM_SRC) 2>&1 | tee $(BUILD)/lint/variant_a.log
	verilator --lint-only -Wall -Wno-MULTITOP --timescale 1ps/1ps --top-module hi_top -GVARIANT=1 \
	  flow/lint.vlt $(RTL_SRC) $(PRIM_SRC) 2>&1 | tee $(BUILD)/lint/variant_b.log

# RESET CROSSINGS
# Elaborated, not mapped, so every flip-flop keeps its reset and its RTL name. The case under
# tests/cases/rdc runs first and must give exactly its planted crossings.
RDC_PASSES := hierarchy -purge_lib; proc; flatten; opt_clean
RDC_CHECK  := python3 scripts/check_rdc.py

rdc: $(BUILD)/rdc/rdc_case.json $(BUILD)/rdc/hi_top_a.json $(BUILD)/rdc/hi_top_b.json
	$(RDC_CHECK) --top rdc_case --netlist A=$(BUILD)/rdc/rdc_case.json \
	  --resets tests/cases/rdc/resets.tsv --waivers tests/cases/rdc/expected.tsv
	$(RDC_CHECK) --netlist A=$(BUILD)/rdc/hi_top_a.json --netlist B=$(BUILD)/rdc/hi_top_b.json \
	  --resets tests/rdc_resets.tsv --waivers tests/rdc_waivers.tsv --findings $(BUILD)/rdc/findings.tsv

$(BUILD)/rdc/rdc_case.json: tests/cases/rdc/rdc_case.sv rtl/shell/cdc_reset.sv | $(BUILD)/rdc
	yosys -q -l $(BUILD)/rdc/rdc_case.log -p "read_slang --top rdc_case $^; $(RDC_PASSES); write_json -noscopeinfo $@"

$(BUILD)/rdc/hi_top_a.json: $(RTL_SRC) | $(BUILD)/rdc
	yosys -q -l $(BUILD)/rdc/hi_top_a.log -p "$(ECP5_SIM_CELLS); read_slang $(ECP5_CELLS) --top hi_top -G VARIANT=0 $(RTL_SRC); \
	  $(RDC_PASSES); write_json -noscopeinfo $@"

$(BUILD)/rdc/hi_top_b.json: $(RTL_SRC) | $(BUILD)/rdc
	yosys -q -l $(BUILD)/rdc/hi_top_b.log -p "$(ECP5_SIM_CELLS); read_slang $(ECP5_CELLS) --top hi_top -G VARIANT=1 $(RTL_SRC); \
	  $(RDC_PASSES); write_json -noscopeinfo $@"

# CORPUS AND REFERENCE MODEL
corpus:
	python3 tests/cases/gen_corpus.py --out $(BUILD)/corpus_ci --set ci

corpus-full:
	python3 tests/cases/gen_corpus.py --out $(BUILD)/corpus --set full

refmodel:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# the CI set is mostly crafted and malformed streams, so the rate floor is a full-corpus figure
model-check: corpus refmodel
	$(BUILD)/model/model_check $(BUILD)/corpus_ci/manifest.tsv --rate-floor 0 --quiet
	$(MAKE) -C model planted CORPUS=$(abspath $(BUILD))/corpus_ci BUILD=$(abspath $(BUILD))/model

model-check-full: corpus-full refmodel
	$(BUILD)/model/model_check $(BUILD)/corpus/manifest.tsv --mutants 40 \
	  --latency-out $(BUILD)/model/table_ready.tsv

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C formal BUILD=$(abspath $(BUILD))/formal

# SIMULATION
unit: corpus refmodel
	$(MAKE) -C tests/unit BUILD=$(abspath $(BUILD))/unit

top-sim: corpus refmodel
	$(MAKE) -C tests/top BUILD=$(abspath $(BUILD))/top

# RATE RUNS (outside CI)
.PHONY: rate-engine rate-a rate-b
rate-engine: corpus-full refmodel
	$(MAKE) -C tests/rate engine BUILD=$(abspath $(BUILD))/rate

rate-a: corpus-full refmodel
	$(MAKE) -C tests/rate top-a BUILD=$(abspath $(BUILD))/rate

rate-b: corpus-full refmodel
	$(MAKE) -C tests/rate top-b BUILD=$(abspath $(BUILD))/rate

# FOUR-STATE RUN (Icarus)
fourstate:
	$(MAKE) -C tests/fourstate BUILD=$(abspath $(BUILD))/fourstate

# the same check through a Verilog netlist written by Yosys, outside CI
fourstate-netlist:
	$(MAKE) -C tests/fourstate netlist BUILD=$(abspath $(BUILD))/fourstate

# IMPLEMENTATION
pins:
	python3 scripts/check_pins.py $(LPF) constraints/pins.csv

# Without wide LUTs an engine packs to 4.7% fewer LUT cells, and the decode
# loop alone keeps its speed.
synth: $(BUILD)/synth/hi_top_a.json $(BUILD)/synth/hi_top_b.json $(BUILD)/synth/hi_shell.json

$(BUILD)/synth/hi_top_a.json: $(RTL_SRC) | $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/hi_top_a.log -p "$(ECP5_SIM_CELLS); read_slang $(ECP5_CELLS) --top hi_top -G VARIANT=0 $(RTL_SRC); \
	  synth_ecp5 -nowidelut -top hi_top -json $@; tee -o $(BUILD)/synth/hi_top_a.stat stat"

$(BUILD)/synth/hi_top_b.json: $(RTL_SRC) | $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/hi_top_b.log -p "$(ECP5_SIM_CELLS); read_slang $(ECP5_CELLS) --top hi_top -G VARIANT=1 $(RTL_SRC); \
	  synth_ecp5 -nowidelut -top hi_top -json $@; tee -o $(BUILD)/synth/hi_top_b.stat stat"

$(BUILD)/synth/hi_shell.json: $(PKG_SRC) $(COMMON_SRC) $(SHELL_SRC) | $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/hi_shell.log -p "$(ECP5_SIM_CELLS); read_slang $(ECP5_CELLS) --top hi_shell $(PKG_SRC) $(COMMON_SRC) $(SHELL_SRC); \
	  synth_ecp5 -nowidelut -top hi_shell -json $@; tee -o $(BUILD)/synth/hi_shell.stat stat"

pack: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) \
	  --json $(BUILD)/synth/hi_top_a.json --pack-only -l $(BUILD)/synth/pack_a.log
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) \
	  --json $(BUILD)/synth/hi_top_b.json --pack-only -l $(BUILD)/synth/pack_b.log
	python3 scripts/util_report.py $(BUILD)/synth/pack_a.log $(BUILD)/synth/pack_b.log

# FULL-SIZE PLACE AND ROUTE (outside CI)
SEED ?= 1
pnr-a: $(BUILD)/synth/hi_top_a.json | $(BUILD)/pnr
	scripts/pnr.sh a $(SEED) $(BUILD)

pnr-b: $(BUILD)/synth/hi_top_b.json | $(BUILD)/pnr
	scripts/pnr.sh b $(SEED) $(BUILD)

# PLANTED FAULTS
mutants:
	python3 scripts/mutants.py run --table tests/mutants.tsv --build $(BUILD)/mutants

release:
	scripts/release.sh $(BUILD)

$(BUILD)/lint $(BUILD)/rdc $(BUILD)/synth $(BUILD)/pnr:
	mkdir -p $@

clean:
	rm -rf $(BUILD)/*
