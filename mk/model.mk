# Bit-exact model: library, driver and unit tests
MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MODEL_HEADERS := model/uad_model.h model/uad_dsp.h model/uad_regs.h model/chan_coeffs.h
MODEL_LIB_SOURCES := model/uad_dsp.cpp model/uad_model.cpp
MODEL_LIB_OBJECTS := $(patsubst model/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_LIB_SOURCES))
MODEL_TESTS := test_link test_chan test_corr test_resolver test_config
MODEL_TEST_BINS := $(addprefix $(MODEL_BUILD)/tests/,$(MODEL_TESTS))
MODEL_CASES := $(sort $(wildcard tests/cases/model/*.case))

.PHONY: cmodel cmodel-test
cmodel: $(MODEL_BUILD)/libuadmodel.a $(MODEL_BUILD)/uadmodel

$(MODEL_BUILD)/obj/%.o: model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel -c $< -o $@

$(MODEL_BUILD)/libuadmodel.a: $(MODEL_LIB_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/uadmodel: model/uadmodel.cpp $(MODEL_HEADERS) $(MODEL_BUILD)/libuadmodel.a
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel $< $(MODEL_BUILD)/libuadmodel.a -o $@

$(MODEL_BUILD)/tests/%: model/tests/%.cpp model/tests/check.h model/tests/frontend.h $(MODEL_HEADERS) $(MODEL_BUILD)/libuadmodel.a
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel $< $(MODEL_BUILD)/libuadmodel.a -o $@

# Every test binary and every driver case must pass, and at least one case must exist
cmodel-test: cmodel cmodel-release2 cmodel-release3 $(MODEL_TEST_BINS)
	@test -n "$(MODEL_CASES)" || { echo "cmodel-test: no cases in tests/cases/model"; exit 1; }
	@set -e; for test in $(MODEL_TEST_BINS); do timeout 60 $$test; done
	@set -e; for case in $(MODEL_CASES); do \
	  out=$(MODEL_BUILD)/$$(basename $$case .case).out; \
	  timeout 60 $(MODEL_BUILD)/uadmodel --check $$case > $$out || { grep FAIL $$out; echo "case $$case: FAIL"; exit 1; }; \
	  echo "case $$case: pass"; done
