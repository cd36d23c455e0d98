ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/reg_bridge
JOBS   ?= 2
SEEDS  ?= 1 2
PART   ?= all
BRIDGE ?= $(ROOT)/rtl/shell/reg_bridge_port.sv

RTL := $(ROOT)/rtl/pkg/hi_pkg.sv $(ROOT)/rtl/shell/spi_regs.sv $(BRIDGE)
TB  := $(ROOT)/tests/models/spi_master.sv $(CURDIR)/bridge_target.sv $(CURDIR)/tb_reg_bridge.sv

.PHONY: run clean

$(BUILD)/Vtb_reg_bridge: $(TB) $(RTL) lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wall -O2 -j $(JOBS) $(CURDIR)/lint.vlt \
	  --top-module tb_reg_bridge -Mdir $(BUILD)/obj -o ../Vtb_reg_bridge $(RTL) $(TB) > $(BUILD)/build.log 2>&1 || \
	  { tail -30 $(BUILD)/build.log; exit 1; }

# PART is first (held in reset, first cycle after it), mid (reset during an
# access) or all. One run a seed, each with its own clock phases, and the
# closing line adds up the seeds.
run: $(BUILD)/Vtb_reg_bridge
	@for seed in $(SEEDS); do \
	  $(BUILD)/Vtb_reg_bridge +seed=$$seed +part=$(PART) > $(BUILD)/$(PART)_seed$$seed.log; \
	  grep -E "FAIL|passed|the domain took" $(BUILD)/$(PART)_seed$$seed.log | head -60; done
	@cat $(foreach seed,$(SEEDS),$(BUILD)/$(PART)_seed$(seed).log) | \
	  awk '/ [0-9]+ passed, [0-9]+ failed$$/ {runs++; passed += $$2; failed += $$4} \
	    END {if (runs != $(words $(SEEDS))) {print "FAIL only " runs + 0 " of $(words $(SEEDS)) seeds finished"; failed++} \
	    print passed + 0 " passed, " failed + 0 " failed"; exit failed != 0}'

clean:
	rm -rf $(BUILD)
