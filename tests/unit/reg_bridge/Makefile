ROOT   := $(abspath ../../..)
RTL_ROOT ?= $(ROOT)
BUILD  ?= $(ROOT)/build/reg_bridge
JOBS   ?= 2
SEEDS  ?= 1 2
PART   ?= all
BRIDGE ?= $(RTL_ROOT)/rtl/shell/reg_bridge_port.sv

RTL := $(RTL_ROOT)/rtl/pkg/hi_pkg.sv $(RTL_ROOT)/rtl/shell/spi_regs.sv $(BRIDGE)
TB  := $(ROOT)/tests/models/spi_master.sv $(CURDIR)/bridge_maps.sv $(CURDIR)/bridge_target.sv $(CURDIR)/tb_reg_bridge.sv

.PHONY: run planted clean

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

# A bridge that swaps the read data of two domains must fail.
planted:
	python3 $(ROOT)/tests/plants.py --root $(ROOT) --out $(BUILD)/planted bridge_answers_swapped
	status=0; $(MAKE) --no-print-directory run RTL_ROOT=$(BUILD)/planted BUILD=$(BUILD)/planted PART=first SEEDS=1 \
	  > $(BUILD)/planted/run.log 2>&1 || status=$$?; \
	  grep -E "FAIL" $(BUILD)/planted/run.log | head -6; tail -1 $(BUILD)/planted/run.log; \
	  if [ $$status -ne 0 ] && grep -qE "FAIL .*(rx|tx) read" $(BUILD)/planted/run.log; then \
	    echo "planted fault caught"; else echo "planted fault missed (exit $$status)"; exit 1; fi

clean:
	rm -rf $(BUILD)
