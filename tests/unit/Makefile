SHELL := /bin/bash
.SHELLFLAGS := -u -o pipefail -c
ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build
CORPUS ?= $(ROOT)/build/corpus_ci
SEED   ?= 1
JOBS   ?= 2

# Products go to BUILD/unit. The top-level makefile already passes a
# folder named unit, which is then used as it is.
OUT    := $(if $(filter unit,$(notdir $(BUILD))),$(BUILD),$(BUILD)/unit)

PKG    := $(ROOT)/rtl/pkg/hi_pkg.sv $(ROOT)/rtl/pkg/context_pkg.sv
SLICE  := $(addprefix $(ROOT)/rtl/prim/,LUT4.sv PFUMX.sv L6MUX21.sv)
DECODE := $(PKG) $(ROOT)/rtl/engine/table_builder.sv $(sort $(wildcard $(ROOT)/rtl/engine/decode_*.sv)) $(SLICE)
SELECT := $(ROOT)/rtl/engine/decode_select.sv $(SLICE)
CONTEXT := $(PKG) $(ROOT)/rtl/common/hi_fifo.sv $(addprefix $(ROOT)/rtl/core/,core_slice.sv context_mgr_path.sv context_mgr.sv)
COPIER := $(PKG) $(ROOT)/rtl/common/hi_fifo.sv $(ROOT)/rtl/common/hi_ram_sdp.sv \
          $(ROOT)/rtl/engine/history_copier.sv
REF    := $(CURDIR)/decode_core/deflate_ref.h
MODEL_DIR ?= $(ROOT)/model
MODEL  := $(MODEL_DIR)/inflate_model.cpp $(MODEL_DIR)/decode_tables.cpp
STREAMS := $(OUT)/decode_core/streams/manifest.tsv
TRACE  := $(if $(shell grep -l trace_to $(MODEL_DIR)/inflate_model.h 2>/dev/null),-DMODEL_TRACE)

VERILATE := verilator --cc --exe --build -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --assert \
            -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/decode_core" -LDFLAGS -lz

# Unit testbenches, then the developer tests of other folders
UNIT   := decode_core table_builder history_copier decode_select context_mgr
OTHERS := decode_smoke engine_smoke link_loop sdram_spi dispatch bridge_first_cycle bridge_mid_access

.PHONY: all fresh unit others planted summary full clean $(UNIT) $(OTHERS) \
        $(addprefix planted-,$(UNIT))

all: fresh unit planted others
	@$(MAKE) --no-print-directory summary

fresh:
	rm -rf $(OUT)/results

# BUILDS
# The decode core testbench links the reference model for its cycle counts.
$(OUT)/decode_core/Vdecode_core: decode_core/tb_decode_core.cpp decode_core/decode_ref.h $(DECODE) $(MODEL) \
                                 $(wildcard $(MODEL_DIR)/*.h)
	@mkdir -p $(@D)
	$(VERILATE) --top-module decode_core -Mdir $(@D) -o Vdecode_core -CFLAGS "-I$(MODEL_DIR) $(TRACE)" \
	  $(DECODE) $(CURDIR)/decode_core/tb_decode_core.cpp $(MODEL) > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

$(STREAMS): $(ROOT)/tests/cases/gen_decode_core.py $(ROOT)/tests/cases/deflate_writer.py
	python3 $(ROOT)/tests/cases/gen_decode_core.py --out $(@D) > /dev/null

$(OUT)/table_builder/Vtable_builder: table_builder/tb_table_builder.cpp $(REF) $(DECODE)
	@mkdir -p $(@D)
	$(VERILATE) --top-module table_builder -Mdir $(@D) -o Vtable_builder \
	  $(PKG) $(ROOT)/rtl/engine/table_builder.sv $(CURDIR)/table_builder/tb_table_builder.cpp \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(OUT)/context_mgr/Vcontext_mgr: context_mgr/tb_context_mgr.cpp $(CONTEXT)
	@mkdir -p $(@D)
	$(VERILATE) --top-module context_mgr -Mdir $(@D) -o Vcontext_mgr \
	  $(CONTEXT) $(CURDIR)/context_mgr/tb_context_mgr.cpp > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

$(OUT)/history_copier/Vhistory_copier: history_copier/tb_history_copier.cpp $(REF) $(COPIER)
	@mkdir -p $(@D)
	$(VERILATE) --top-module history_copier -Mdir $(@D) -o Vhistory_copier \
	  $(COPIER) $(CURDIR)/history_copier/tb_history_copier.cpp > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

# The select is built from its source, from the netlist that synthesis
# makes of it, and from a copy with a wrong LUT function for the planted run.
SELECT_SYNTH = read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v,$(ROOT)/flow/ecp5_slice_bb.v $(1) --top decode_select; \
  synth_ecp5 -top decode_select; write_verilog -noattr $(2)

$(OUT)/decode_select/rtl/Vdecode_select: decode_select/tb_decode_select.cpp $(SELECT)
	@mkdir -p $(@D)
	$(VERILATE) --top-module decode_select -Mdir $(@D) -o Vdecode_select \
	  $(SELECT) $(CURDIR)/decode_select/tb_decode_select.cpp > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

$(OUT)/decode_select/netlist/Vdecode_select: decode_select/tb_decode_select.cpp $(SELECT) $(ROOT)/flow/ecp5_slice_bb.v
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(call SELECT_SYNTH,$(ROOT)/rtl/engine/decode_select.sv,$(@D)/decode_select.v)"
	$(VERILATE) --top-module decode_select -Mdir $(@D) -o Vdecode_select \
	  $(@D)/decode_select.v $(SLICE) $(CURDIR)/decode_select/tb_decode_select.cpp > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

# The planted copy picks the odd window bit at count bit 0 low.
$(OUT)/decode_select/planted/Vdecode_select: decode_select/tb_decode_select.cpp $(SELECT)
	@mkdir -p $(@D)
	sed "s/PICK = 16'hE400/PICK = 16'hD800/" $(ROOT)/rtl/engine/decode_select.sv > $(@D)/decode_select.sv
	! cmp -s $(ROOT)/rtl/engine/decode_select.sv $(@D)/decode_select.sv
	$(VERILATE) --top-module decode_select -Mdir $(@D) -o Vdecode_select \
	  $(@D)/decode_select.sv $(SLICE) $(CURDIR)/decode_select/tb_decode_select.cpp > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

# Each run keeps its log and exit status. A run also fails on a log line
# that reports a failure, since some testbenches exit 0 after one. With a
# third argument the run must end with the line "N passed, 0 failed".
# The whole log goes to the output with the run's name before each line,
# and the status follows, for the stage judge (scripts/check_results.py).
FAILURE_LINE := ^\s*FAIL|[1-9][0-9]* failed|fail [1-9]|TEST FAILED

define record
	@mkdir -p $(OUT)/results
	@echo "=== $(1)"
	@status=0; { $(2); } > $(OUT)/results/$(1).log 2>&1 || status=$$?; \
	  sed 's/^/$(1)| /' $(OUT)/results/$(1).log; \
	  if [ $$status -eq 0 ] && grep -qE '$(FAILURE_LINE)' $(OUT)/results/$(1).log; then \
	    echo "failure reported in the log"; status=1; fi; \
	  if [ $$status -eq 0 ] && [ -n "$(3)" ] && \
	     ! tail -1 $(OUT)/results/$(1).log | grep -qE '^[0-9]+ passed, 0 failed$$'; then \
	    echo "no closing count line"; status=1; fi; \
	  echo "=== $(1) status $$status"; echo $$status > $(OUT)/results/$(1).status
endef

unit: $(UNIT)

# The build runs inside the recorded command, so a build failure is a
# failed test and the other folders still run.
DECODE_RUN  = $(MAKE) --no-print-directory $(OUT)/decode_core/Vdecode_core $(STREAMS) && \
              $(OUT)/decode_core/Vdecode_core --manifest $(STREAMS) --seed $(SEED)
BUILDER_RUN = $(MAKE) --no-print-directory $(OUT)/table_builder/Vtable_builder && \
              $(OUT)/table_builder/Vtable_builder --manifest $(CORPUS)/manifest.tsv --seed $(SEED)
CONTEXT_RUN = $(MAKE) --no-print-directory $(OUT)/context_mgr/Vcontext_mgr && \
              $(OUT)/context_mgr/Vcontext_mgr --seed $(SEED)
COPIER_RUN  = $(MAKE) --no-print-directory $(OUT)/history_copier/Vhistory_copier && \
              $(OUT)/history_copier/Vhistory_copier --manifest $(CORPUS)/manifest.tsv --seed $(SEED)
SELECT_RUN  = $(MAKE) --no-print-directory $(OUT)/decode_select/rtl/Vdecode_select \
              $(OUT)/decode_select/netlist/Vdecode_select && \
              $(OUT)/decode_select/rtl/Vdecode_select --seed $(SEED) && \
              $(OUT)/decode_select/netlist/Vdecode_select --seed $(SEED)
SELECT_PLANTED = $(MAKE) --no-print-directory $(OUT)/decode_select/planted/Vdecode_select && \
              $(OUT)/decode_select/planted/Vdecode_select --seed $(SEED)

decode_core:
	$(call record,decode_core,$(DECODE_RUN),count)

table_builder:
	$(call record,table_builder,$(BUILDER_RUN),count)

history_copier:
	$(call record,history_copier,$(COPIER_RUN),count)

context_mgr:
	$(call record,context_mgr,$(CONTEXT_RUN),count)

decode_select:
	$(call record,decode_select,$(SELECT_RUN),count)

# PLANTED FAULTS
# Each testbench must fail on a wrong expected value, with exit status 1 and
# a closing line that counts at least one failure.
define expect_failure
	@mkdir -p $(OUT)/results
	@echo "=== planted $(1)"
	@status=0; { $(2); } > $(OUT)/results/planted-$(1).log 2>&1 || status=$$?; \
	  { grep -E '^planted' $(OUT)/results/planted-$(1).log; tail -1 $(OUT)/results/planted-$(1).log; } | \
	    sed 's/^/planted-$(1)| /'; \
	  if [ $$status -eq 1 ] && tail -1 $(OUT)/results/planted-$(1).log | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	    echo 0 > $(OUT)/results/planted-$(1).status; echo "planted fault detected"; \
	  else echo 1 > $(OUT)/results/planted-$(1).status; echo "planted fault missed (exit $$status)"; fi; \
	  echo "=== planted-$(1) status $$(cat $(OUT)/results/planted-$(1).status)"
endef

planted: $(addprefix planted-,$(UNIT))

planted-decode_core:
	$(call expect_failure,decode_core,$(DECODE_RUN) --plant token)

planted-table_builder:
	$(call expect_failure,table_builder,$(BUILDER_RUN) --plant)

planted-history_copier:
	$(call expect_failure,history_copier,$(COPIER_RUN) --plant)

planted-context_mgr:
	$(call expect_failure,context_mgr,$(CONTEXT_RUN) --plant)

planted-decode_select:
	$(call expect_failure,decode_select,$(SELECT_PLANTED))

# DEVELOPER TESTS OF OTHER FOLDERS
# Their makefiles expect the build folder to exist. Each run is cut off
# after LIMIT seconds, and a run cut off fails.
LIMIT ?= 1200
others: $(OTHERS)

decode_smoke:
	$(call record,decode_smoke,mkdir -p $(OUT)/decode_smoke && \
	  timeout $(LIMIT) $(MAKE) -C decode_smoke run BUILD=$(OUT)/decode_smoke)

engine_smoke:
	$(call record,engine_smoke,mkdir -p $(OUT)/engine_smoke && \
	  timeout $(LIMIT) python3 engine_smoke/run.py --build $(OUT)/engine_smoke)

link_loop:
	$(call record,link_loop,mkdir -p $(OUT)/link_loop && \
	  timeout $(LIMIT) $(MAKE) -C link_loop run BUILD=$(OUT)/link_loop)

sdram_spi:
	$(call record,sdram_spi,mkdir -p $(OUT)/sdram_spi && \
	  timeout $(LIMIT) $(MAKE) -C sdram_spi quick BUILD=$(OUT)/sdram_spi JOBS=2)

dispatch:
	$(call record,dispatch,mkdir -p $(OUT)/dispatch && \
	  timeout $(LIMIT) $(MAKE) -C dispatch sim BUILD=$(OUT)/dispatch)

# Both parts share one build, so the second waits for the first.
bridge_first_cycle:
	$(call record,bridge_first_cycle,mkdir -p $(OUT)/reg_bridge && \
	  timeout $(LIMIT) $(MAKE) --no-print-directory -C reg_bridge run PART=first BUILD=$(OUT)/reg_bridge,count)

bridge_mid_access: bridge_first_cycle
	$(call record,bridge_mid_access,mkdir -p $(OUT)/reg_bridge && \
	  timeout $(LIMIT) $(MAKE) --no-print-directory -C reg_bridge run PART=mid BUILD=$(OUT)/reg_bridge,count)

# SUMMARY
# A run without a status file did not run, and counts as failed.
NAMES ?= $(UNIT) $(addprefix planted-,$(UNIT)) $(OTHERS)
summary:
	@passed=0; failed=0; \
	for name in $(NAMES); do \
	  file=$(OUT)/results/$$name.status; \
	  if [ -f $$file ] && [ "$$(cat $$file)" = 0 ]; then state=pass; passed=$$((passed + 1)); \
	  else state=FAIL; failed=$$((failed + 1)); fi; \
	  [ -f $$file ] || state="FAIL (did not run)"; \
	  printf '%-24s %s\n' $$name "$$state"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The full corpus, outside CI
full:
	$(MAKE) --no-print-directory fresh unit summary NAMES="$(UNIT)" CORPUS=$(ROOT)/build/corpus \
	  BUILD=$(OUT)/full/unit

clean:
	rm -rf $(OUT)
