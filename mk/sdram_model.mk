# SDRAM behavioural model for the testbenches: self-test
SDRAM_MODEL_BUILD := $(BUILD)/sdram_model
SDRAM_MODEL_CXX ?= g++
SDRAM_MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
SDRAM_MODEL_SOURCES := tb/common/sdram_model.cpp tb/common/sdram_model.h

.PHONY: sdram-model-test

$(SDRAM_MODEL_BUILD)/test_sdram_model: tb/common/tests/test_sdram_model.cpp $(SDRAM_MODEL_SOURCES)
	@mkdir -p $(dir $@)
	$(SDRAM_MODEL_CXX) $(SDRAM_MODEL_CXXFLAGS) -Itb/common tb/common/sdram_model.cpp $< -o $@

# The program exits non-zero on any miss, and the summary line must be there as well
sdram-model-test: $(SDRAM_MODEL_BUILD)/test_sdram_model
	timeout 120 $< > $(SDRAM_MODEL_BUILD)/test.out; status=$$?; cat $(SDRAM_MODEL_BUILD)/test.out; \
	  test $$status -eq 0 && grep -q '^sdram-model: PASSED$$' $(SDRAM_MODEL_BUILD)/test.out
