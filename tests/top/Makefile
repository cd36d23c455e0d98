SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT    := $(abspath ../..)
RTL_ROOT ?= $(ROOT)
BUILD   ?= $(ROOT)/build/top
MODEL   ?= $(abspath $(BUILD)/../model)
CORPUS  ?= $(abspath $(BUILD)/../corpus_ci)
FULL    ?= $(abspath $(BUILD)/../corpus)
JOBS    ?= 2
FULL_PARTS ?= 12
SEED    ?= 1

# SOURCES
PKG_SRC  := $(wildcard $(RTL_ROOT)/rtl/pkg/*.sv)
RTL_ALL  := $(PKG_SRC) $(sort $(wildcard $(RTL_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(RTL_ROOT)/rtl/engine/*.sv)) \
            $(sort $(wildcard $(RTL_ROOT)/rtl/core/*.sv)) $(sort $(wildcard $(RTL_ROOT)/rtl/shell/*.sv)) \
            $(RTL_ROOT)/rtl/top/hi_top.sv
PRIM_SRC := $(sort $(wildcard $(RTL_ROOT)/rtl/prim/*.sv))
MODELS   := $(ROOT)/tests/models/sdram_model.sv $(ROOT)/tests/models/spi_master.sv
TB_SV    := $(CURDIR)/tb_top.sv
TB_CPP   := $(CURDIR)/tb_main.cpp $(CURDIR)/asic_link.cpp
TB_H     := $(CURDIR)/asic_link.h $(CURDIR)/asic_phy.h $(CURDIR)/scenarios_b.inc \
            $(CURDIR)/scenarios_link_rules.inc $(CURDIR)/scenarios_port_rules.inc
SIM      := $(BUILD)/obj/Vtb_top
SIM_B    := $(BUILD)/obj_b/Vtb_top

CI_SCENARIOS := smoke random_init@1 random_init@2 random_init@3 random_init@4 random_init@5 multi stalls errors malformed far worst_table distances \
                reset_core reset_sdram reset_rx reset_tx \
                link_status_waits_for_ack link_resync_void_data link_tag_reuse_across_tx_reset link_nak_cancelled_by_resync \
                link_lost_nak link_link_reset_repeated link_asic_resync loss_after_input clock_loss framing_loss
CI_SCENARIOS_B := b_smoke b_swaps swap_r1_order swap_restore_waits_for_save swap_queue_in_arrival_order \
                  b_header_cut b_distance_cut swap_sdram_reset_fails_suspended b_sdram_reset_saving b_core_reset_restore
include $(CURDIR)/scenarios_link_rules.mk
include $(CURDIR)/scenarios_port_rules.mk
CI_SCENARIOS   += $(LINK_RULES_SCENARIOS) $(PORT_RULES_SCENARIOS)
CI_SCENARIOS_B += $(LINK_RULES_SCENARIOS_B) $(PORT_RULES_SCENARIOS_B)
LOSS_SEEDS   := 1 2 3 4

.PHONY: all ci full full-b loss planted planted-checks planted-link planted-b list clean

all: ci

# BUILD
$(MODEL)/libinflate_model.a:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) $(MODEL)/libinflate_model.a

# Variant B is a second binary from the same bench.
$(BUILD)/%/Vtb_top: $(TB_SV) $(TB_CPP) $(TB_H) $(RTL_ALL) $(PRIM_SRC) $(MODELS) $(MODEL)/libinflate_model.a
	mkdir -p $(BUILD)/$*
	verilator --cc --exe --build --timing -O2 -j $(JOBS) --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_top -GVARIANT=$(if $(filter obj_b,$*),1,0) -Mdir $(BUILD)/$* -o Vtb_top \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model -I$(CURDIR) -DTB_VARIANT=$(if $(filter obj_b,$*),1,0)" \
	  -LDFLAGS "$(MODEL)/libinflate_model.a" \
	  $(RTL_ALL) $(PRIM_SRC) $(MODELS) $(TB_SV) $(TB_CPP) > $(BUILD)/build_$*.log 2>&1 \
	  || { tail -40 $(BUILD)/build_$*.log; exit 1; }

# RUNS
# Variant B runs even when a scenario of A fails, so that a known miss in A never hides B's results.
ci: $(SIM) $(SIM_B)
	@status=0; \
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs \
	  --jobs $(JOBS) --seed $(SEED) $(CI_SCENARIOS) || status=1; \
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM_B) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_b \
	  --jobs $(JOBS) --seed $(SEED) $(CI_SCENARIOS_B) || status=1; \
	exit $$status

full: $(SIM)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(FULL)/manifest.tsv --log-dir $(BUILD)/logs_full \
	  --jobs $(FULL_PARTS) --parts $(FULL_PARTS) --seed $(SEED) --wall-limit 86400 --sim-limit-us 0 corpus

# Every stream number of variant B saved and restored once, outside CI.
full-b: $(SIM_B)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM_B) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_b_full \
	  --jobs $(JOBS) --seed $(SEED) --wall-limit 3600 --sim-limit-us 0 b_streams_256

# Both losses with the clock's phase and the lane skews of four seeds, and a 2 ms clock loss.
loss: $(SIM)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_loss \
	  --jobs $(JOBS) $(foreach seed,$(LOSS_SEEDS),clock_loss@$(seed) clock_loss_long@$(seed) framing_loss@$(seed))

# The link rule scenarios on more seeds, with the ASIC's LINK_RESET at every 0.1 us of a status burst, outside CI.
LINK_SWEEP_SEEDS := 1 2 3 4

.PHONY: link-sweep
# Both variants run, and the target fails if either does.
link-sweep: $(SIM) $(SIM_B)
	status=0; \
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_link_sweep \
	  --jobs $(JOBS) $(foreach seed,$(LINK_SWEEP_SEEDS),link_peer_reset_sweep@$(seed) link_peer_reset_burst@$(seed) \
	  link_resync_answered_once@$(seed) link_pattern_whole_periods@$(seed)) || status=1; \
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM_B) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_link_sweep_b \
	  --jobs $(JOBS) $(foreach seed,$(LINK_SWEEP_SEEDS),link_peer_reset_sweep@$(seed) link_peer_reset_burst@$(seed) \
	  link_resync_answered_once@$(seed) link_pattern_whole_periods@$(seed) b_core_reset_at_frame_start@$(seed)) || status=1; \
	exit $$status

# The bench must pass a stream and then fail it when one expected byte is wrong.
PLANT_STREAM ?= distance_runs

planted: $(SIM)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_planted \
	  --jobs 1 --seed $(SEED) --stream $(PLANT_STREAM) stream
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_planted \
	  --jobs 1 --seed $(SEED) --stream $(PLANT_STREAM) --plant --expect-fail stream

# Each check must fail on a copy of the design that breaks its rule: the status-before-acknowledge
# check on a status that does not wait, the one-status check on a status sent twice, and the loss
# scenario's LINK_ERROR check on a core that cuts no job.
PLANT_SIM = $(BUILD)/plant_$(1)/obj/Vtb_top
PLANT_RUN = python3 $(CURDIR)/run_scenarios.py --sim $(call PLANT_SIM,$(1)) --manifest $(CORPUS)/manifest.tsv \
	  --log-dir $(BUILD)/plant_$(1)/logs --jobs $(JOBS) --seed $(SEED) --expect-fail --expect-message '$(2)' $(3)

planted-checks:
	for plant in status_early status_twice no_cut; do \
	  python3 $(ROOT)/tests/plants.py --root $(RTL_ROOT) --out $(BUILD)/plant_$$plant $$plant && \
	  $(MAKE) --no-print-directory BUILD=$(BUILD)/plant_$$plant RTL_ROOT=$(BUILD)/plant_$$plant MODEL=$(MODEL) \
	    $(BUILD)/plant_$$plant/obj/Vtb_top || exit 1; \
	done
	$(call PLANT_RUN,status_early,STATUS before its DATA frame,smoke link_status_waits_for_ack)
	$(call PLANT_RUN,status_twice,: 2 statuses$$,smoke)
	$(call PLANT_RUN,no_cut,the link event requires LINK_ERROR,clock_loss)

# Each variant B check must fail on a copy of the design that breaks its rule, outside CI.
PLANT_SIM_B = $(BUILD)/plant_$(1)/obj_b/Vtb_top
PLANT_RUN_B = python3 $(CURDIR)/run_scenarios.py --sim $(call PLANT_SIM_B,$(1)) --manifest $(CORPUS)/manifest.tsv \
	  --log-dir $(BUILD)/plant_$(1)/logs --jobs $(JOBS) --seed $(SEED) --expect-fail $(2)

planted-b:
	for plant in keeps_suspended r1_binding pending_distance_lost header_restarts slice_kept poison_uncleared end_mark_kept; do \
	  python3 $(ROOT)/tests/plants.py --root $(RTL_ROOT) --out $(BUILD)/plant_$$plant $$plant && \
	  $(MAKE) --no-print-directory BUILD=$(BUILD)/plant_$$plant RTL_ROOT=$(BUILD)/plant_$$plant MODEL=$(MODEL) \
	    $(BUILD)/plant_$$plant/obj_b/Vtb_top || exit 1; \
	done
	$(call PLANT_RUN_B,keeps_suspended,swap_sdram_reset_fails_suspended)
	$(call PLANT_RUN_B,r1_binding,swap_r1_order)
	$(call PLANT_RUN_B,pending_distance_lost,b_distance_cut)
	$(call PLANT_RUN_B,header_restarts,b_header_cut)
	$(call PLANT_RUN_B,slice_kept,b_swaps)
	$(call PLANT_RUN_B,poison_uncleared,swap_sdram_reset_fails_suspended)
	$(call PLANT_RUN_B,end_mark_kept,b_swaps)

# Each link scenario must fail on an ASIC model that breaks the rule of its own end.
planted-link: $(SIM)
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_planted \
	  --jobs $(JOBS) --asic-fault ack-follows-expected --expect-fail --expect-message 'RESYNC_ACK acknowledges past' \
	  link_resync_void_data
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_planted \
	  --jobs $(JOBS) --asic-fault nak-after-resync --expect-fail --expect-message 'a nak for .* left after the RESYNC' \
	  link_nak_cancelled_by_resync
	python3 $(CURDIR)/run_scenarios.py --sim $(SIM) --manifest $(CORPUS)/manifest.tsv --log-dir $(BUILD)/logs_planted \
	  --jobs $(JOBS) --asic-fault no-epoch --expect-fail --expect-message 'did not act on exactly one' \
	  link_link_reset_repeated

list: $(SIM) $(SIM_B)
	$(SIM) --list
	$(SIM_B) --list

clean:
	rm -rf $(BUILD)/obj $(BUILD)/obj_b $(BUILD)/logs $(BUILD)/logs_b $(BUILD)/logs_full $(BUILD)/logs_planted \
	  $(BUILD)/logs_loss $(BUILD)/plant_*
