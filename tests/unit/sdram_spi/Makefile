ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/sdram_spi
JOBS      ?= 2

RTL := $(ROOT)/rtl/pkg/hi_pkg.sv \
       $(ROOT)/rtl/shell/spi_regs.sv \
       $(ROOT)/rtl/shell/reg_bridge_port.sv \
       $(ROOT)/rtl/shell/sdram_ctrl.sv \
       $(ROOT)/rtl/shell/cdc_fifo.sv \
       $(ROOT)/rtl/shell/cdc_reset.sv \
       $(ROOT)/rtl/shell/cdc_sync.sv \
       $(ROOT)/rtl/shell/desc_store.sv \
       $(ROOT)/rtl/shell/sdram_phy.sv

PRIMS := $(addprefix $(ROOT)/rtl/prim/,BB.sv OB.sv OFS1P3DX.sv OFS1P3BX.sv IFS1P3DX.sv ODDRX1F.sv)

MODELS := $(ROOT)/tests/models/sdram_model.sv \
          $(ROOT)/tests/models/spi_master.sv \
          $(PRIMS)

TB := $(CURDIR)/tb_sdram_spi.sv $(CURDIR)/tb_reset_sync.sv $(CURDIR)/tb_reg_target.sv

VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wall $(CURDIR)/lint.vlt

.PHONY: all lint sim quick synth ooc clean

all: lint sim synth

# Every RTL file and the testbench
lint:
	verilator --lint-only -Wall $(CURDIR)/lint.vlt --top-module spi_regs $(ROOT)/rtl/pkg/hi_pkg.sv $(ROOT)/rtl/shell/spi_regs.sv $(ROOT)/rtl/shell/reg_bridge_port.sv
	verilator --lint-only -Wall --timescale 1ns/1ps $(CURDIR)/lint.vlt --top-module sdram_ctrl $(filter $(ROOT)/rtl/shell/sdram_% $(ROOT)/rtl/shell/desc_% $(ROOT)/rtl/shell/cdc_%,$(RTL)) $(PRIMS)
	verilator --lint-only $(VERILATOR_FLAGS) --top-module tb_sdram_spi $(TB) $(RTL) $(MODELS)

$(BUILD)/sim/Vtb_sdram_spi: $(TB) $(RTL) $(MODELS) lint.vlt
	mkdir -p $(BUILD)/sim
	verilator --binary -j $(JOBS) -O2 $(VERILATOR_FLAGS) --top-module tb_sdram_spi \
	  -Mdir $(BUILD)/sim -o Vtb_sdram_spi $(TB) $(RTL) $(MODELS)

sim: $(BUILD)/sim/Vtb_sdram_spi
	$(BUILD)/sim/Vtb_sdram_spi +tests=all | tee $(BUILD)/sim.log
	grep -q "^TEST PASSED" $(BUILD)/sim.log

# Without the two tests that run past the 64 ms retention time
quick: $(BUILD)/sim/Vtb_sdram_spi
	$(BUILD)/sim/Vtb_sdram_spi +tests=quick | tee $(BUILD)/quick.log
	grep -q "^TEST PASSED" $(BUILD)/quick.log

synth:
	mkdir -p $(BUILD)/synth
	cd $(ROOT) && yosys -q -l $(BUILD)/synth/synth.log -p "\
	  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang --top sdram_ctrl rtl/shell/sdram_ctrl.sv rtl/shell/cdc_fifo.sv rtl/shell/cdc_reset.sv rtl/shell/cdc_sync.sv rtl/shell/desc_store.sv rtl/shell/sdram_phy.sv; \
	  synth_ecp5 -top sdram_ctrl -json $(BUILD)/synth/sdram_ctrl.json; \
	  tee -o $(BUILD)/synth/sdram_ctrl.stat stat"
	cd $(ROOT) && yosys -q -l $(BUILD)/synth/synth_spi.log -p "\
	  read_slang --top spi_regs rtl/pkg/hi_pkg.sv rtl/shell/spi_regs.sv rtl/shell/reg_bridge_port.sv; \
	  synth_ecp5 -top spi_regs -json $(BUILD)/synth/spi_regs.json; \
	  tee -o $(BUILD)/synth/spi_regs.stat stat"

# Out-of-context place and route at a third above the clocks. nextpnr fails
# a run whose clock misses its target, and every seed is run before the
# target fails.
SEEDS ?= 1 2 3 4
NEXTPNR := nextpnr-ecp5 --threads 1 --85k --package CABGA381 --speed 8 --out-of-context

ooc: synth
	mkdir -p $(BUILD)/ooc
	python3 $(CURDIR)/ooc_pads.py $(BUILD)/synth/sdram_ctrl.json $(BUILD)/ooc/sdram_ctrl_pads.json sdram_ctrl
	status=0; \
	for seed in $(SEEDS); do \
	  $(NEXTPNR) --json $(BUILD)/ooc/sdram_ctrl_pads.json --pre-pack $(CURDIR)/ooc_sdram_clocks.py \
	    --seed $$seed --log $(BUILD)/ooc/sdram_ctrl_seed$$seed.log > /dev/null 2>&1 \
	    || { echo "sdram_ctrl seed $$seed FAILED"; status=1; }; \
	  $(NEXTPNR) --json $(BUILD)/synth/spi_regs.json --pre-pack $(CURDIR)/ooc_spi_clocks.py \
	    --seed $$seed --log $(BUILD)/ooc/spi_regs_seed$$seed.log > /dev/null 2>&1 \
	    || { echo "spi_regs seed $$seed FAILED"; status=1; }; \
	done; \
	grep -H "Max frequency\|Max delay" $(BUILD)/ooc/*_seed*.log | tee $(BUILD)/ooc/summary.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)
