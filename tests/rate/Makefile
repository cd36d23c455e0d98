SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/rate
MODEL  ?= $(abspath $(BUILD)/../model)
FULL   ?= $(abspath $(BUILD)/../corpus)
JOBS   ?= 4
PARTS  ?= 6

# SOURCES
ENGINE_SRC := $(ROOT)/rtl/pkg/hi_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
              $(sort $(wildcard $(ROOT)/rtl/engine/*.sv))
ENGINE_SIM := $(BUILD)/engine_obj/Vtb_engine_rate

.PHONY: all engine engine-planted clean

all: engine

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

clean:
	rm -rf $(BUILD)
