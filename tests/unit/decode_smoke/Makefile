ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/decode_smoke
CASES := $(BUILD)/cases
SEED  ?= 1
RTL   := $(ROOT)/rtl/pkg/hi_pkg.sv $(ROOT)/rtl/pkg/context_pkg.sv $(ROOT)/rtl/engine/table_builder.sv $(sort $(wildcard $(ROOT)/rtl/engine/decode_*.sv)) \
         $(addprefix $(ROOT)/rtl/prim/,LUT4.sv PFUMX.sv L6MUX21.sv)

.PHONY: run perf tables lint clean

run: $(BUILD)/obj/Vtb_decode_smoke $(CASES)/cases.list
	$(BUILD)/obj/Vtb_decode_smoke +seed=$(SEED)

# cycles per stream with the specification's copier timing, against the reference model
perf: $(BUILD)/obj/Vtb_decode_smoke $(CASES)/cases.list $(BUILD)/model/inflate_model
	mkdir -p $(BUILD)/perf
	python3 compare_cycles.py $(BUILD)/obj/Vtb_decode_smoke $(BUILD)/model/inflate_model $(CASES)/cases.list $(BUILD)/perf

# every table set the RTL builds, compared entry by entry with the reference model's
tables: $(BUILD)/obj/Vtb_decode_smoke $(CASES)/cases.list $(BUILD)/model/inflate_model
	python3 check_tables.py $(BUILD)/obj/Vtb_decode_smoke $(BUILD)/model/inflate_model $(CASES)/cases.list $(BUILD)/tables

$(BUILD)/model/inflate_model: $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model $@

$(CASES)/cases.list: make_streams.py
	python3 make_streams.py $(CASES) --seed $(SEED)

$(BUILD)/obj/Vtb_decode_smoke: tb_decode_smoke.sv $(RTL)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  -DCASES_DIR='"$(CASES)"' --top-module tb_decode_smoke \
	  -Mdir $(BUILD)/obj $(RTL) tb_decode_smoke.sv

lint:
	verilator --lint-only -Wall $(ROOT)/flow/ooc/lint.vlt $(RTL) --top-module decode_core

clean:
	rm -rf $(BUILD)
