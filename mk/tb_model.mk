# Top-level cases on the bit-exact model alone, for cases that the RTL cannot run yet
TB_MODEL_BUILD := $(BUILD)/tb/model

$(TB_MODEL_BUILD)/model_cases: tb/top/model_cases.cpp tb/top/frontend.h tb/top/registers.h $(MODEL_HEADERS) model/stimulus.h \
		$(BUILD)/model/libuadmodel.a $(BUILD)/montecarlo/libuadstim.a
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel -Itb/top $< $(BUILD)/montecarlo/libuadstim.a $(BUILD)/model/libuadmodel.a -o $@

# Every short case except relock_across_start, whose masks come from the lock instants of the RTL's
# receivers (the model alone locks by its own rule, so it expects other masks)
TB_MODEL_CASES := $(filter-out tests/cases/top/trace_raw_100ms.txt tests/cases/top/relock_across_start.txt, \
	$(sort $(wildcard tests/cases/top/*.txt)))

.PHONY: tb-model cmodel-release2 cmodel-release3
tb-model: $(TB_MODEL_BUILD)/model_cases
	@test -n "$(TB_MODEL_CASES)" || { echo "tb-model: no cases"; exit 1; }
	timeout 900 $(TB_MODEL_BUILD)/model_cases $(TB_MODEL_CASES)

# Release 2.0's guard setting must give release 2.0's reports, entry for entry
RELEASE2_REPORTS := tests/cases/model/release2_guard.reports
cmodel-release2: $(TB_MODEL_BUILD)/model_cases
	@test "$$(grep -c '^entry ' $(RELEASE2_REPORTS))" -gt 0 || { echo "cmodel-release2: no entries in $(RELEASE2_REPORTS)"; exit 1; }
	@timeout 120 $(TB_MODEL_BUILD)/model_cases --reports tests/cases/top/release2_guard.txt > $(TB_MODEL_BUILD)/release2_guard.out \
		|| { grep FAIL $(TB_MODEL_BUILD)/release2_guard.out; echo "cmodel-release2: FAIL"; exit 1; }
	@grep -E '^(report|entry) ' $(TB_MODEL_BUILD)/release2_guard.out > $(TB_MODEL_BUILD)/release2_guard.reports
	@grep -v '^#' $(RELEASE2_REPORTS) | diff - $(TB_MODEL_BUILD)/release2_guard.reports \
		|| { echo "cmodel-release2: FAIL, reports differ from release 2.0's ($(RELEASE2_REPORTS) on the left)"; exit 1; }
	@echo "cmodel-release2: $$(grep -c '^entry ' $(RELEASE2_REPORTS)) entries equal to release 2.0's"

# FLOOR_FALL 0 must give release 3.0's reports, entry for entry, with no floor jump
RELEASE3_REPORTS := tests/cases/model/release3_floor.reports
cmodel-release3: $(TB_MODEL_BUILD)/model_cases
	@test "$$(grep -c '^entry ' $(RELEASE3_REPORTS))" -gt 0 || { echo "cmodel-release3: no entries in $(RELEASE3_REPORTS)"; exit 1; }
	@timeout 120 $(TB_MODEL_BUILD)/model_cases --reports --levels tests/cases/top/release3_floor.txt > $(TB_MODEL_BUILD)/release3_floor.out \
		|| { grep FAIL $(TB_MODEL_BUILD)/release3_floor.out; echo "cmodel-release3: FAIL"; exit 1; }
	@grep -q '^model_cases: release3_floor floor jumps 0$$' $(TB_MODEL_BUILD)/release3_floor.out \
		|| { grep 'floor jumps' $(TB_MODEL_BUILD)/release3_floor.out; echo "cmodel-release3: FAIL, the floor jumped"; exit 1; }
	@grep -E '^(report|entry) ' $(TB_MODEL_BUILD)/release3_floor.out > $(TB_MODEL_BUILD)/release3_floor.reports
	@grep -v '^#' $(RELEASE3_REPORTS) | diff - $(TB_MODEL_BUILD)/release3_floor.reports \
		|| { echo "cmodel-release3: FAIL, reports differ from release 3.0's ($(RELEASE3_REPORTS) on the left)"; exit 1; }
	@echo "cmodel-release3: $$(grep -c '^entry ' $(RELEASE3_REPORTS)) entries equal to release 3.0's"
