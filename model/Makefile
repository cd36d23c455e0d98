BUILD ?= $(abspath $(CURDIR)/../build/model)
CORPUS ?= $(abspath $(CURDIR)/../build/corpus)
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MODEL_DIR ?= $(CURDIR)

LIBRARY_SOURCES = inflate_model.cpp decode_tables.cpp corpus.cpp trace_check.cpp
HEADERS = $(wildcard $(MODEL_DIR)/*.h)
LIBRARY = $(BUILD)/libinflate_model.a
TOOLS = $(BUILD)/inflate_model $(BUILD)/model_check $(BUILD)/table_study $(BUILD)/sysmodel

.PHONY: all check planted study system clean

all: $(TOOLS)

# LIBRARY
$(BUILD)/%.o: $(MODEL_DIR)/%.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(addprefix $(BUILD)/,$(LIBRARY_SOURCES:.cpp=.o))
	ar rcs $@ $^

# TOOLS
$(BUILD)/inflate_model: $(BUILD)/inflate_tool.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/model_check: $(BUILD)/model_check.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@ -lz

$(BUILD)/table_study: $(BUILD)/table_study.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/sysmodel: $(BUILD)/sysmodel.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

# RUNS
check: $(BUILD)/model_check
	$(BUILD)/model_check --manifest $(CORPUS)/manifest.tsv --mutants 40 --latency-out $(BUILD)/table_ready.tsv

study: $(BUILD)/table_study
	$(BUILD)/table_study --manifest $(CORPUS)/manifest.tsv

system: $(BUILD)/sysmodel
	$(BUILD)/sysmodel --manifest $(CORPUS)/manifest.tsv

# PLANTED FAULTS
# The check must reject a model with a planted fault in a copy of the sources.
# Exit 1 is a mismatch; exit 2 or a crash means the check did not run, and
# fails here. The table fault moves the length base of code 265 from 11 to 12,
# and the timing fault reads a block's first lookup a cycle early, as the
# rules before the rebuilt decode loop did.
tables_FILE = decode_tables.cpp
tables_FAULT = s/10, 11,  13,  15/10, 12,  13,  15/
timing_FILE = engine_timing.h
timing_FAULT = s/kBlockStartCycles = 1;/kBlockStartCycles = 0;/

planted: planted-tables planted-timing

planted-%:
	rm -rf $(BUILD)/planted-$* && mkdir -p $(BUILD)/planted-$*/src
	cp $(MODEL_DIR)/*.h $(MODEL_DIR)/*.cpp $(BUILD)/planted-$*/src/
	sed -i '$($*_FAULT)' $(BUILD)/planted-$*/src/$($*_FILE)
	! cmp -s $(MODEL_DIR)/$($*_FILE) $(BUILD)/planted-$*/src/$($*_FILE)
	$(MAKE) -f $(MODEL_DIR)/Makefile MODEL_DIR=$(BUILD)/planted-$*/src BUILD=$(BUILD)/planted-$* \
	  $(BUILD)/planted-$*/model_check
	status=0; $(BUILD)/planted-$*/model_check --manifest $(CORPUS)/manifest.tsv --quiet --rate-floor 0 \
	  > $(BUILD)/planted-$*/check.log || status=$$?; tail -1 $(BUILD)/planted-$*/check.log; test $$status -eq 1
	@echo "planted $* fault detected"

clean:
	rm -rf $(BUILD)
