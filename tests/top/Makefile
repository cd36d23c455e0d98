SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT    := $(abspath ../..)
RTL_ROOT ?= $(ROOT)
BUILD   ?= $(ROOT)/build/top
MODEL   ?= $(abspath $(BUILD)/../model)
CORPUS  ?= $(abspath $(BUILD)/../corpus_ci)
FULL    ?= $(abspath $(BUILD)/../corpus)
JOBS    ?= 2
FULL_PARTS ?= 12
SEED    ?= 1

# SOURCES
PKG_SRC  := $(wildcard $(RTL_ROOT)/rtl/pkg/*.sv)
RTL_ALL  := $(PKG_SRC) $(sort $(wildcard $(RTL_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(RTL_ROOT)/rtl/engine/*.sv)) \
            $(sort $(wildcard $(RTL_ROOT)/rtl/core/*.sv)) $(sort $(wildcard $(RTL_ROOT)/rtl/shell/*.sv)) \
            $(RTL_ROOT)/rtl/top/hi_top.sv
PRIM_SRC := $(sort $(wildcard $(RTL_ROOT)/rtl/prim/*.sv))
MODELS   := $(ROOT)/tests/models/sdram_model.sv $(ROOT)/tests/models/spi_master.sv
TB_SV    := $(CURDIR)/tb_top.sv
TB_CPP   := $(CURDIR)/tb_main.cpp $(CURDIR)/asic_link.cpp
TB_H     := $(CURDIR)/asic_link.h $(CURDIR)/asic_phy.h $(CURDIR)/scenarios_b.inc
SIM      := $(BUILD)/obj/Vtb_top
SIM_B    := $(BUILD)/obj_b/Vtb_top

CI_SCENARIOS := smoke random_init@1 random_init@2 random_init@3 random_init@4 random_init@5 multi stalls errors malformed far worst_table distances \
                reset_core reset_sdram reset_rx reset_tx
CI_SCENARIOS_B := b_smoke

.PHONY: all ci full planted list clean

all: ci

# BUILD
$(MODEL)/libinflate_model.a:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) $(MODEL)/libinflate_model.a

# Variant B is a second binary from the same bench.
$(BUILD)/%/Vtb_top: $(TB_SV) $(TB_CPP) $(TB_H) $(RTL_ALL) $(PRIM_SRC) $(MODELS) $(MODEL)/libinflate_model.a
	mkdir -p $(BUILD)/$*
	verilator --cc --exe --build --timing -O2 -j $(JOBS) --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_top -GVARIANT=$(if $(filter obj_b,$*),1,0) -Mdir $(BUILD)/$* -o Vtb_top \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model -I$(CURDIR) -DTB_VARIANT=$(if $(filter obj_b,$*),1,0)" \
	  -LDFLAGS "$(MODEL)/libinflate_model.a" \
	  $(RTL_ALL) $(PRIM_SRC) $(MODELS) $(TB_SV) $(TB_CPP) > $(BUILD)/build_$*.log 2>&1 \
	  || { tail -40 $(BUILD)/build_$*.log; exit 1; }

# RUNS
ci: $(SIM) $(SIM_B)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs \
	  --jobs $(JOBS) --seed $(SEED) $(CI_SCENARIOS)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM_B) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_b \
	  --jobs $(JOBS) --seed $(SEED) $(CI_SCENARIOS_B)

full: $(SIM)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(FULL)/manifest.tsv --log-dir $(BUILD)/logs_full \
	  --jobs $(FULL_PARTS) --parts $(FULL_PARTS) --seed $(SEED) --wall-limit 86400 --sim-limit-us 0 corpus

# The bench must pass a stream and then fail it when one expected byte is wrong.
PLANT_STREAM ?= distance_runs

planted: $(SIM)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_planted \
	  --jobs 1 --seed $(SEED) --stream $(PLANT_STREAM) stream
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_planted \
	  --jobs 1 --seed $(SEED) --stream $(PLANT_STREAM) --plant --expect-fail stream

list: $(SIM) $(SIM_B)
	$(SIM) --list
	$(SIM_B) --list

clean:
	rm -rf $(BUILD)/obj $(BUILD)/obj_b $(BUILD)/logs $(BUILD)/logs_b $(BUILD)/logs_full $(BUILD)/logs_planted
