SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/dispatch
SEED  ?= 1

CORE_SRC := $(ROOT)/rtl/pkg/hi_pkg.sv $(ROOT)/rtl/pkg/context_pkg.sv $(ROOT)/rtl/core/core_pkg.sv $(ROOT)/rtl/common/hi_fifo.sv \
            $(filter-out $(ROOT)/rtl/core/core_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/core/*.sv)))
STUB     := $(CURDIR)/engine_echo.sv
TIMING   := $(CURDIR)/engine_timing.sv
TIMERS   := -GACK_CYCLES=60 -GREPLAY_CYCLES=600 -GCREDIT_REPEAT=1500

.PHONY: all lint sim synth pack ooc clean

all: lint sim

# LINT
lint:
	verilator --lint-only -Wall --top-module hi_core -GVARIANT=0 lint.vlt $(CORE_SRC) $(STUB)
	verilator --lint-only -Wall --top-module hi_core -GVARIANT=1 lint.vlt $(CORE_SRC) $(STUB)
	verilator --lint-only -Wall --top-module hi_core -GVARIANT=0 lint.vlt $(CORE_SRC) $(TIMING)
	yosys -q -p "read_slang --top hi_core -G VARIANT=0 $(CORE_SRC) $(TIMING); \
	  proc; flatten; opt_clean; check -assert"
	yosys -q -p "read_slang --top hi_core -G VARIANT=1 $(CORE_SRC) $(TIMING); \
	  proc; flatten; opt_clean; check -assert"

# SIMULATION
$(BUILD)/sim_%/Vhi_core: tb_core.cpp $(CORE_SRC) $(STUB)
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal --top-module hi_core \
	  -GVARIANT=$(if $(filter b,$*),1,0) $(TIMERS) lint.vlt \
	  --Mdir $(BUILD)/sim_$* -o Vhi_core \
	  -CFLAGS "-O2 -std=c++17 -DTB_ENGINES=$(if $(filter b,$*),3,4)" \
	  $(CORE_SRC) $(STUB) $(CURDIR)/tb_core.cpp > $(BUILD)/sim_$*.build.log

sim: $(BUILD)/sim_a/Vhi_core $(BUILD)/sim_b/Vhi_core
	$(BUILD)/sim_a/Vhi_core | tee $(BUILD)/sim_a.log
	$(BUILD)/sim_b/Vhi_core | tee $(BUILD)/sim_b.log

# SYNTHESIS AND OUT-OF-CONTEXT TIMING
# The timing stand-in engine has registered outputs, so only the core's own
# paths are timed.
$(BUILD)/synth/hi_core_%.json: $(CORE_SRC) $(TIMING)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/hi_core_$*.log -p "read_slang --top hi_core \
	  -G VARIANT=$(if $(filter b,$*),1,0) $(CORE_SRC) $(TIMING); \
	  synth_ecp5 -top hi_core -nowidelut -json $@; tee -o $(BUILD)/synth/hi_core_$*.stat stat"

$(BUILD)/synth/hier_a.stat: $(CORE_SRC) $(TIMING)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/hier_a.log -p "read_slang --best-effort-hierarchy \
	  --top hi_core -G VARIANT=0 $(CORE_SRC) $(TIMING); \
	  synth_ecp5 -noflatten -nowidelut -top hi_core; tee -o $@ stat"

synth: $(BUILD)/synth/hi_core_a.json $(BUILD)/synth/hi_core_b.json $(BUILD)/synth/hier_a.stat

pack: $(BUILD)/synth/hi_core_a.json $(BUILD)/synth/hi_core_b.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(BUILD)/synth/hi_core_a.json --pack-only -l $(BUILD)/synth/pack_a.log
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(BUILD)/synth/hi_core_b.json --pack-only -l $(BUILD)/synth/pack_b.log
	grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW' $(BUILD)/synth/pack_a.log $(BUILD)/synth/pack_b.log

ooc: $(BUILD)/synth/hi_core_a.json
	mkdir -p $(BUILD)/ooc/seed$(SEED)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $< --freq 120 --placer static --seed $(SEED) \
	  --report $(BUILD)/ooc/seed$(SEED)/report.json -l $(BUILD)/ooc/seed$(SEED)/nextpnr.log
	python3 $(ROOT)/scripts/pnr_summary.py $(BUILD)/ooc/seed$(SEED)/nextpnr.log \
	  $(BUILD)/ooc/seed$(SEED)/report.json | tee $(BUILD)/ooc/seed$(SEED)/summary.txt

clean:
	rm -rf $(BUILD)
