ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/fourstate

PKG_SRC := $(ROOT)/rtl/pkg/hi_pkg.sv $(filter-out $(ROOT)/rtl/pkg/hi_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv)))
RTL_SRC := $(PKG_SRC) $(filter-out $(PKG_SRC),$(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/engine/*.sv \
             $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/shell/*.sv))) $(ROOT)/rtl/top/hi_top.sv
PRIM_SRC := $(sort $(wildcard $(ROOT)/rtl/prim/*.sv))

# The testbench comes first, so its 1 ps timescale also covers the RTL and
# the primitive models, which declare none.
TB := $(CURDIR)/tb_fourstate.sv $(ROOT)/tests/models/spi_master.sv

.PHONY: run netlist clean

# Keep every product, since a netlist build takes many minutes.
.SECONDARY:

run: $(BUILD)/variant_0.log $(BUILD)/variant_1.log
	@grep -h "^FAIL\|^variant\| passed, " $^
	@! grep -q "^FAIL\|did not" $^

$(BUILD)/variant_%.vvp: $(TB) $(RTL_SRC) $(PRIM_SRC)
	mkdir -p $(BUILD)
	iverilog -g2012 -Ptb_fourstate.VARIANT=$* -s tb_fourstate -o $@ $(TB) $(RTL_SRC) $(PRIM_SRC) \
	  > $(BUILD)/variant_$*.compile.log 2>&1 || { grep -v "^\s" $(BUILD)/variant_$*.compile.log | head -40; exit 1; }

# NETLIST ROUTE (outside CI)
# The same check on the design as read_slang elaborates it, written out as
# plain Verilog. Icarus needs 12 to 20 minutes to compile a variant. The
# netlist's muxes turn an X select into X where the RTL takes the else branch.
netlist: $(BUILD)/netlist_0.log $(BUILD)/netlist_1.log
	@grep -h "^FAIL\|^variant\| passed, " $^
	@! grep -q "^FAIL\|did not" $^

$(BUILD)/netlist_%.v: $(RTL_SRC) $(ROOT)/flow/ecp5_slice_bb.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/netlist_$*.yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v,$(ROOT)/flow/ecp5_slice_bb.v --top hi_top -G VARIANT=$* $(RTL_SRC); \
	  bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $@"

$(BUILD)/netlist_%.vvp: $(TB) $(BUILD)/netlist_%.v $(PRIM_SRC)
	iverilog -g2012 -DNETLIST -Ptb_fourstate.VARIANT=$* -s tb_fourstate -o $@ \
	  $(TB) $(BUILD)/netlist_$*.v $(PRIM_SRC) > $(BUILD)/netlist_$*.compile.log 2>&1 || \
	  { grep -v "^\s" $(BUILD)/netlist_$*.compile.log | head -40; exit 1; }

$(BUILD)/%.log: $(BUILD)/%.vvp
	vvp -n $< > $@ 2>&1 || echo "FAIL vvp exit status $$?" >> $@
	@grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $@ || echo "FAIL the run did not finish" >> $@

clean:
	rm -rf $(BUILD)
