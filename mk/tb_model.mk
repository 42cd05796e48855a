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

# An earlier release's setting must give that release's reports, entry for entry, with no floor
# jump: $(1) target, $(2) case, $(3) release. The reports come from scripts/gen_release_reports.sh.
define release_reports
$(1): $$(TB_MODEL_BUILD)/model_cases
	@test "$$$$(grep -c '^entry ' tests/cases/model/$(2).reports)" -gt 0 || { echo "$(1): no entries in tests/cases/model/$(2).reports"; exit 1; }
	@timeout 120 $$(TB_MODEL_BUILD)/model_cases --reports --levels tests/cases/top/$(2).txt > $$(TB_MODEL_BUILD)/$(2).out \
		|| { grep FAIL $$(TB_MODEL_BUILD)/$(2).out; echo "$(1): FAIL"; exit 1; }
	@grep -q '^model_cases: $(2) floor jumps 0$$$$' $$(TB_MODEL_BUILD)/$(2).out \
		|| { grep 'floor jumps' $$(TB_MODEL_BUILD)/$(2).out; echo "$(1): FAIL, the floor jumped"; exit 1; }
	@grep -E '^(report|entry) ' $$(TB_MODEL_BUILD)/$(2).out > $$(TB_MODEL_BUILD)/$(2).reports
	@grep -v '^#' tests/cases/model/$(2).reports | diff - $$(TB_MODEL_BUILD)/$(2).reports \
		|| { echo "$(1): FAIL, reports differ from $(3)'s (tests/cases/model/$(2).reports on the left)"; exit 1; }
	@echo "$(1): $$$$(grep -c '^entry ' tests/cases/model/$(2).reports) entries equal to $(3)'s"
endef

# Release 2.0's guard setting and FLOOR_FALL 0 give release 2.0's reports, and FLOOR_FALL 0 alone
# gives release 3.0's
$(eval $(call release_reports,cmodel-release2,release2_guard,release 2.0))
$(eval $(call release_reports,cmodel-release3,release3_floor,release 3.0))
