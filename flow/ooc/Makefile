ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/ooc_decode
FREQ  ?= 120
SEEDS ?= 1 2 3 4
CELLS := read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
RTL   := $(addprefix $(ROOT)/rtl/,pkg/hi_pkg.sv pkg/context_pkg.sv engine/decode_shift.sv engine/table_builder.sv engine/decode_core.sv)
PNR   := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq $(FREQ)

.PHONY: core builder builder-nowide loop loop-nowide nowide region seeds select select-free summary clean

core: $(BUILD)/decode_core_seed1.log
builder: $(BUILD)/table_builder_seed1.log
builder-nowide: $(BUILD)/table_builder_nowide_seed1.log
loop: $(BUILD)/decode_loop_seed1.log
loop-nowide: $(BUILD)/decode_loop_nowide_seed1.log
nowide: $(BUILD)/decode_core_nowide_seed1.log
region: $(BUILD)/decode_core_region_seed1.log
seeds: $(foreach s,$(SEEDS),$(BUILD)/decode_core_seed$(s).log)

# the select loop, seeds side by side with make -k -j4
select: $(foreach s,$(SEEDS),$(BUILD)/select_loop_region_seed$(s).log)
select-free: $(foreach s,$(SEEDS),$(BUILD)/select_loop_seed$(s).log)

# SYNTHESIS
$(BUILD)/decode_core.json: decode_core.ys $(RTL)
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys_decode_core.log flow/ooc/decode_core.ys

$(BUILD)/table_builder.json: table_builder.ys $(ROOT)/rtl/engine/table_builder.sv $(ROOT)/rtl/pkg/hi_pkg.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys_table_builder.log flow/ooc/table_builder.ys

$(BUILD)/decode_core_nowide.json: decode_core.ys $(RTL)
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys_decode_core_nowide.log \
	  -p "$(CELLS)" -p "read_slang rtl/pkg/hi_pkg.sv rtl/pkg/context_pkg.sv rtl/engine/decode_shift.sv rtl/engine/table_builder.sv rtl/engine/decode_core.sv --top decode_core" \
	  -p "synth_ecp5 -top decode_core -nowidelut -json $@" \
	  -p "tee -o $(BUILD)/decode_core_nowide_stat.txt stat"

$(BUILD)/table_builder_nowide.json: table_builder.ys $(ROOT)/rtl/engine/table_builder.sv $(ROOT)/rtl/pkg/hi_pkg.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys_table_builder_nowide.log \
	  -p "read_slang rtl/pkg/hi_pkg.sv rtl/engine/table_builder.sv --top table_builder" \
	  -p "synth_ecp5 -top table_builder -nowidelut -json $@" \
	  -p "tee -o $(BUILD)/table_builder_nowide_stat.txt stat"

$(BUILD)/decode_loop.json: decode_loop.ys decode_loop_probe.sv $(ROOT)/rtl/engine/decode_shift.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys_decode_loop.log flow/ooc/decode_loop.ys

$(BUILD)/decode_loop_nowide.json: decode_loop.ys decode_loop_probe.sv $(ROOT)/rtl/engine/decode_shift.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys_decode_loop_nowide.log \
	  -p "$(CELLS)" -p "read_slang rtl/engine/decode_shift.sv flow/ooc/decode_loop_probe.sv --top decode_loop_probe" \
	  -p "synth_ecp5 -top decode_loop_probe -nowidelut -json $@" \
	  -p "tee -o $(BUILD)/decode_loop_nowide_stat.txt stat"

# The select's LUT4, PFUMX and L6MUX21 instances carry an INIT, which
# read_slang sees only through the declarations in flow/ecp5_slice_bb.v.
SELECT_RTL := $(addprefix $(ROOT)/,rtl/engine/decode_select.sv flow/ecp5_slice_bb.v) $(ROOT)/rtl/engine/window_shift.sv select_loop_probe.sv

$(BUILD)/select_loop.json: select_loop.ys $(SELECT_RTL)
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys_select_loop.log flow/ooc/select_loop.ys

# PLACE AND ROUTE
.SECONDEXPANSION:
$(BUILD)/%.log: $(BUILD)/$$(firstword $$(subst _seed, ,$$*)).json
	$(PNR) --json $< --seed $(lastword $(subst _seed, ,$*)) \
	  --report $(BUILD)/$*.report.json -l $@ > /dev/null 2>&1 || (tail -20 $@; false)

$(BUILD)/decode_core_region_seed1.log: $(BUILD)/decode_core.json region.py
	$(PNR) --json $< --seed 1 --pre-place region.py \
	  --report $(BUILD)/decode_core_region_seed1.report.json -l $@ > /dev/null 2>&1 || (tail -20 $@; false)

$(BUILD)/select_loop_region_seed%.log: $(BUILD)/select_loop.json select_region.py
	$(PNR) --json $< --seed $* --pre-place select_region.py \
	  --report $(BUILD)/select_loop_region_seed$*.report.json -l $@ > /dev/null 2>&1 || (tail -20 $@; false)

summary:
	python3 summary.py $(BUILD)

clean:
	rm -rf $(BUILD)
