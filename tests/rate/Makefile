SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/rate
MODEL  ?= $(abspath $(BUILD)/../model)
FULL   ?= $(abspath $(BUILD)/../corpus)
JOBS   ?= 4
PARTS  ?= 6

# SOURCES
TOP_DIR    := $(ROOT)/tests/top
PKG_SRC    := $(ROOT)/rtl/pkg/hi_pkg.sv $(filter-out $(ROOT)/rtl/pkg/hi_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv)))
RTL_ALL    := $(PKG_SRC) $(filter-out $(PKG_SRC),$(sort $(wildcard $(ROOT)/rtl/common/*.sv) \
              $(wildcard $(ROOT)/rtl/engine/*.sv) $(wildcard $(ROOT)/rtl/core/*.sv) $(wildcard $(ROOT)/rtl/shell/*.sv))) \
              $(ROOT)/rtl/top/hi_top.sv
PRIM_SRC   := $(sort $(wildcard $(ROOT)/rtl/prim/*.sv))
MODELS     := $(ROOT)/tests/models/sdram_model.sv $(ROOT)/tests/models/spi_master.sv
TOP_TB     := $(TOP_DIR)/tb_top.sv $(TOP_DIR)/tb_main.cpp $(TOP_DIR)/asic_link.cpp
TOP_SIM    := $(BUILD)/top_obj/Vtb_top
ENGINE_PKG := $(ROOT)/rtl/pkg/hi_pkg.sv $(ROOT)/rtl/pkg/crc32_pkg.sv $(ROOT)/rtl/pkg/context_pkg.sv $(sort $(wildcard $(ROOT)/rtl/engine/*_pkg.sv))
ENGINE_SRC := $(ENGINE_PKG) $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
              $(filter-out $(ENGINE_PKG),$(sort $(wildcard $(ROOT)/rtl/engine/*.sv))) $(PRIM_SRC)
ENGINE_SIM := $(BUILD)/engine_obj/Vtb_engine_rate

.PHONY: all engine engine-planted top-a top-a-planted clean

all: engine top-a

# BUILD
$(MODEL)/libinflate_model.a:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) $(MODEL)/libinflate_model.a

$(ENGINE_SIM): tb_engine_rate.sv engine_rate.cpp $(ENGINE_SRC) $(MODEL)/libinflate_model.a
	mkdir -p $(@D)
	verilator --cc --exe --build --assert -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_engine_rate -Mdir $(@D) -o Vtb_engine_rate \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model" -LDFLAGS "$(MODEL)/libinflate_model.a" \
	  $(ENGINE_SRC) $(CURDIR)/tb_engine_rate.sv $(CURDIR)/engine_rate.cpp > $(BUILD)/engine_build.log 2>&1 \
	  || { tail -40 $(BUILD)/engine_build.log; exit 1; }

# The top-level bench of tests/top, with the steady-state scenario compiled in
$(TOP_SIM): top_steady.h $(TOP_TB) $(TOP_DIR)/asic_link.h $(TOP_DIR)/asic_phy.h $(RTL_ALL) $(PRIM_SRC) $(MODELS) \
            $(MODEL)/libinflate_model.a
	mkdir -p $(@D)
	verilator --cc --exe --build --timing -O2 -j $(JOBS) --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_top -GVARIANT=0 -Mdir $(@D) -o Vtb_top \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model -I$(TOP_DIR) -I$(CURDIR) -DTB_MORE_SCENARIOS='\"top_steady.h\"'" \
	  -LDFLAGS "$(MODEL)/libinflate_model.a" \
	  $(RTL_ALL) $(PRIM_SRC) $(MODELS) $(TOP_TB) > $(BUILD)/top_build.log 2>&1 \
	  || { tail -40 $(BUILD)/top_build.log; exit 1; }

# ENGINE RATE
engine: $(ENGINE_SIM)
	python3 $(CURDIR)/engine_rate.py --sim $(ENGINE_SIM) --manifest $(FULL)/manifest.tsv --parts $(PARTS) \
	  --out $(BUILD)/engine

# Each check must fail once: on a changed expected byte, on one stream's
# cycles 5% above the model's, and on every stream's cycles doubled.
PLANTED := $(BUILD)/engine_planted

engine-planted: $(ENGINE_SIM)
	rm -rf $(PLANTED) && mkdir -p $(PLANTED)/cycles $(PLANTED)/floor
	! python3 $(CURDIR)/engine_rate.py --sim $(ENGINE_SIM) --manifest $(FULL)/manifest.tsv --parts $(PARTS) \
	  --plant --out $(PLANTED)/byte
	grep -q "output byte [0-9]* differs" $(PLANTED)/byte/engine_table.txt
	for part in $(PLANTED)/byte/engine_part*.tsv; do \
	  awk -F'\t' -v OFS='\t' '$$1 == "text_1m_l6_gzip" { $$14 = int($$7 * 1.05) } NR > 1 { $$17 = "pass"; $$18 = "" } 1' \
	    $$part > $(PLANTED)/cycles/$$(basename $$part); \
	  awk -F'\t' -v OFS='\t' 'NR > 1 { $$14 = 2 * $$14 } NR > 1 { $$17 = "pass"; $$18 = "" } 1' \
	    $$part > $(PLANTED)/floor/$$(basename $$part); \
	done
	! python3 $(CURDIR)/engine_rate.py --manifest $(FULL)/manifest.tsv --parts $(PARTS) --out $(PLANTED)/cycles
	grep -q "^  text_1m_l6_gzip: rtl" $(PLANTED)/cycles/engine_table.txt
	! python3 $(CURDIR)/engine_rate.py --manifest $(FULL)/manifest.tsv --parts $(PARTS) --out $(PLANTED)/floor
	grep -q "floor 2.0: MISSED" $(PLANTED)/floor/engine_table.txt
	@echo "planted faults caught: output byte, cycles outside the tolerance, rate below the floor"

# STEADY STATE OF VARIANT A
# The run takes about 12 minutes on one core. Its figures are the lines the
# scenario prints after the job list.
SEED ?= 1

top-a: $(TOP_SIM)
	status=0; python3 $(TOP_DIR)/run_scenarios.py --sim $(TOP_SIM) --manifest $(FULL)/manifest.tsv \
	  --log-dir $(BUILD)/top --jobs 1 --seed $(SEED) --wall-limit 86400 --sim-limit-us 0 steady || status=$$?; \
	  grep -E "^(steady|engine [0-9]|output by|inbound|outbound|link|FAIL)" $(BUILD)/top/steady.log | head -40 \
	  | tee $(BUILD)/top/steady_summary.txt; exit $$status

# With two outbound frames of credit the scenario must miss the bar.
top-a-planted: $(TOP_SIM)
	python3 $(TOP_DIR)/run_scenarios.py --sim $(TOP_SIM) --manifest $(FULL)/manifest.tsv --log-dir $(BUILD)/top \
	  --jobs 1 --seed $(SEED) --wall-limit 3600 --sim-limit-us 0 --expect-fail steady_planted
	grep "^steady-state output" $(BUILD)/top/steady_planted.log | grep "bar 720 MB/s: MISSED"

clean:
	rm -rf $(BUILD)
