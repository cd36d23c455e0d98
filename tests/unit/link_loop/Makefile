ROOT  := $(abspath ../../..)
RTL_ROOT ?= $(ROOT)
BUILD ?= $(ROOT)/build/link/link_loop
ARGS  ?=

RTL := $(sort $(wildcard $(RTL_ROOT)/rtl/prim/*.sv)) $(RTL_ROOT)/rtl/pkg/crc32_pkg.sv \
       $(addprefix $(RTL_ROOT)/rtl/shell/, cdc_sync.sv cdc_reset.sv cdc_event.sv cdc_fifo.sv clock_gen.sv reset_ctrl.sv \
         link_rx_lanes.sv link_rx_train.sv link_rx_frame.sv link_rx.sv link_tx_retain.sv link_tx_frame.sv \
         link_tx.sv link_tx_lanes.sv)
TB  := lane_wire.sv link_end.sv tb_link_loop.sv

.PHONY: run loop prims prims-icarus lint planted clean

run: prims loop

loop: $(BUILD)/Vtb_link_loop
	$(BUILD)/Vtb_link_loop $(ARGS)

prims: $(BUILD)/Vtb_prims
	$(BUILD)/Vtb_prims

$(BUILD)/Vtb_prims: $(wildcard $(ROOT)/rtl/prim/*.sv) tb_prims.sv
	mkdir -p $(BUILD)/prims
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal --top-module tb_prims \
	  -Mdir $(BUILD)/prims -o ../Vtb_prims $(wildcard $(ROOT)/rtl/prim/*.sv) tb_prims.sv

prims-icarus: $(wildcard $(ROOT)/rtl/prim/*.sv) tb_prims.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_prims -o $(BUILD)/tb_prims.vvp timescale.sv $(wildcard $(ROOT)/rtl/prim/*.sv) tb_prims.sv
	vvp -n $(BUILD)/tb_prims.vvp

$(BUILD)/Vtb_link_loop: $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -O2 -j 2 --top-module tb_link_loop \
	  -Mdir $(BUILD) -o Vtb_link_loop $(RTL) $(TB)

# A receiver that gives every lane the same tap links up on the board of seed 3, so only the
# eye check can catch it there. The run must fail on that check.
PLANT_ARGS ?= +seed=3

planted:
	python3 $(ROOT)/tests/plants.py --root $(ROOT) --out $(BUILD)/planted same_tap
	$(MAKE) --no-print-directory RTL_ROOT=$(BUILD)/planted BUILD=$(BUILD)/planted $(BUILD)/planted/Vtb_link_loop
	status=0; $(BUILD)/planted/Vtb_link_loop $(PLANT_ARGS) > $(BUILD)/planted/loop.log 2>&1 || status=$$?; \
	  grep -E "^FAIL|passed|link up" $(BUILD)/planted/loop.log | head -20; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL near lane .* from the eye centre" $(BUILD)/planted/loop.log; then \
	    echo "planted fault caught by the eye check"; else echo "planted fault missed (exit $$status)"; exit 1; fi

lint:
	for top in link_rx link_rx_lanes link_tx link_tx_lanes clock_gen reset_ctrl; do \
	  verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module $$top $(RTL) || exit 1; \
	done

clean:
	rm -rf $(BUILD)

# OUT-OF-CONTEXT TIMING
# The link logic is placed alone at a third above its clocks: 200 MHz for rx and tx, 120 MHz for core.
# The lane cells need pins, so they stay out of this run. Synthesis matches the full design (no wide LUTs),
# and each seed keeps its own log, so seeds can run side by side.
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SEED  ?= 1
RX_SRC := $(ROOT)/rtl/pkg/crc32_pkg.sv $(addprefix $(ROOT)/rtl/shell/, cdc_sync.sv cdc_reset.sv cdc_event.sv cdc_fifo.sv \
            link_rx_train.sv link_rx_frame.sv link_rx.sv)
TX_SRC := $(ROOT)/rtl/pkg/crc32_pkg.sv $(addprefix $(ROOT)/rtl/shell/, cdc_sync.sv cdc_reset.sv cdc_event.sv cdc_fifo.sv \
            link_tx_retain.sv link_tx_frame.sv link_tx.sv)
OOC := $(ROOT)/build/link/ooc

.PHONY: ooc ooc-rx ooc-tx ooc-area

ooc: ooc-rx ooc-tx

# packed LUT cells (TRELLIS_COMB, carry included)
ooc-area: $(OOC)/link_rx.json $(OOC)/link_tx.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only \
	  --json $(OOC)/link_rx.json -l $(OOC)/link_rx_pack.log
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only \
	  --json $(OOC)/link_tx.json -l $(OOC)/link_tx_pack.log
	grep -h "TRELLIS_COMB:" $(OOC)/link_rx_pack.log $(OOC)/link_tx_pack.log

$(OOC)/link_rx.json: $(RX_SRC)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/link_rx_synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $(CELLS) $(RX_SRC) --top link_rx; \
	  synth_ecp5 -nowidelut -top link_rx -json $@; tee -q -o $(OOC)/link_rx.stat stat"

$(OOC)/link_tx.json: $(TX_SRC)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/link_tx_synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $(CELLS) $(TX_SRC) --top link_tx; \
	  synth_ecp5 -nowidelut -top link_tx -json $@; tee -q -o $(OOC)/link_tx.stat stat"

ooc-rx: $(OOC)/link_rx.json
	printf 'ctx.addClock("rx_clk", 200)\nctx.addClock("core_clk", 120)\n' > $(OOC)/link_rx_clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
	  --json $< --pre-pack $(OOC)/link_rx_clocks.py -l $(OOC)/link_rx_pnr_$(SEED).log

ooc-tx: $(OOC)/link_tx.json
	printf 'ctx.addClock("tx_clk", 200)\nctx.addClock("core_clk", 120)\n' > $(OOC)/link_tx_clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
	  --json $< --pre-pack $(OOC)/link_tx_clocks.py -l $(OOC)/link_tx_pnr_$(SEED).log
