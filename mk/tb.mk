# Top-level Verilator testbench against the bit-exact model
TB_ROOT := $(CURDIR)
TB_RTL := rtl/pkg/uad_pkg.sv $(sort $(filter-out rtl/tech/ecp5/% rtl/pkg/uad_pkg.sv,$(shell find rtl -name '*.sv')))
# Private stand-ins for units that are not committed yet (never set in CI)
TB_STUBS ?=
TB_SOURCES := $(wildcard tb/top/*.cpp tb/top/*.h) tb/common/sdram_model.cpp tb/common/sdram_model.h
TB_CASES := $(sort $(wildcard tests/cases/top/*.txt))
TB_SHORT := $(filter-out tests/cases/top/full_load.txt tests/cases/top/trace_raw_100ms.txt,$(TB_CASES))
TB_JOBS ?= 2
# Code columns, search window and core clock (cycles per chip) of the top level under test. Any
# other setting builds in its own folder, so that the FPGA setting keeps build/tb.
TB_COLS := 4
TB_W := 141
TB_CHIP_CYCLES := 44
TB_SETTING := $(TB_COLS)-$(TB_W)-$(TB_CHIP_CYCLES)
# Further core parameters, for example TB_PARAMS=-GUNIT_RESET_REGS=1 with a TB_BUILD folder of its own
TB_PARAMS ?=
TB_BUILD := $(BUILD)/tb$(if $(filter 4-141-44,$(TB_SETTING)),,-$(TB_SETTING))

TB_VERILATOR_FLAGS := --cc --exe --build --top-module uad_core --flatten --assert -Wno-fatal -Wno-lint -Wno-style \
	--build-jobs $(TB_JOBS) -j $(TB_JOBS) -Irtl/chan -Irtl/pkg -GCOLS=$(TB_COLS) -GW=$(TB_W) \
	-GCHIP_CYCLES=$(TB_CHIP_CYCLES) $(TB_PARAMS) -CFLAGS "-std=c++17 -O2 -I$(TB_ROOT)/tb/top -I$(TB_ROOT)/tb/common -I$(TB_ROOT)/model \
	-DTB_COLS=$(TB_COLS) -DTB_W=$(TB_W) -DTB_CHIP_CYCLES=$(TB_CHIP_CYCLES)" \
	-LDFLAGS "$(abspath $(BUILD))/montecarlo/libuadstim.a $(abspath $(BUILD))/model/libuadmodel.a"

.PHONY: tb-build tb-short tb-smoke tb-full tb-trace-full coverage

# Verilator's own make does not know the model libraries, so each recipe removes the binary first
# to link it again when only the model changed
$(TB_BUILD)/fast/Vuad_core: $(TB_RTL) $(TB_STUBS) $(TB_SOURCES) tb/top/public.vlt mk/tb.mk $(BUILD)/model/libuadmodel.a \
		$(BUILD)/montecarlo/libuadstim.a
	@mkdir -p $(TB_BUILD)/fast
	@rm -f $@
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --x-assign fast --x-initial fast -Mdir $(TB_BUILD)/fast \
		tb/top/public.vlt $(TB_RTL) $(TB_STUBS) $(TB_ROOT)/tb/top/tb_main.cpp $(TB_ROOT)/tb/common/sdram_model.cpp > $(TB_BUILD)/fast.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/fast.log; exit 1; }

$(TB_BUILD)/cov/Vuad_core: $(TB_RTL) $(TB_STUBS) $(TB_SOURCES) tb/top/public.vlt mk/tb.mk $(BUILD)/model/libuadmodel.a \
		$(BUILD)/montecarlo/libuadstim.a
	@mkdir -p $(TB_BUILD)/cov
	@rm -f $@
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(TB_BUILD)/cov \
		tb/top/public.vlt $(TB_RTL) $(TB_STUBS) $(TB_ROOT)/tb/top/tb_main.cpp $(TB_ROOT)/tb/common/sdram_model.cpp > $(TB_BUILD)/cov.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/cov.log; exit 1; }

# The same core with every flop and memory at a random value at power-up, for tb-short-random
$(TB_BUILD)/random/Vuad_core: $(TB_RTL) $(TB_STUBS) $(TB_SOURCES) tb/top/public.vlt mk/tb.mk $(BUILD)/model/libuadmodel.a \
		$(BUILD)/montecarlo/libuadstim.a
	@mkdir -p $(TB_BUILD)/random
	@rm -f $@
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --x-assign unique --x-initial unique -Mdir $(TB_BUILD)/random \
		tb/top/public.vlt $(TB_RTL) $(TB_STUBS) $(TB_ROOT)/tb/top/tb_main.cpp $(TB_ROOT)/tb/common/sdram_model.cpp > $(TB_BUILD)/random.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/random.log; exit 1; }

tb-build: cmodel stimulus $(TB_BUILD)/fast/Vuad_core

# Short cases on binary $(1), TB_JOBS at a time and at most 900 s each, with a log and an exit
# status per case in folder $(2) and extra options $(3) ($$name is the case). Every case runs even
# after a failure, a case passes only with exit 0 and its PASS line, and a missing status counts
# as a failure. The number of failed cases is left in $(2)/failed, so that a report can still
# follow before the rule fails.
define run_cases
@test -n "$(TB_SHORT)" || { echo "$@: no cases in tests/cases/top"; exit 1; }
@mkdir -p $(2) && rm -f $(2)/*.rc $(2)/failed
@printf '%s\n' $(TB_SHORT) | xargs -P $(TB_JOBS) -I{} sh -c \
	'name=$$(basename {} .txt); timeout 900 $(1) --name=$$name $(3) {} \
	> $(2)/$$name.log 2>&1; echo $$? > $(2)/$$name.rc'
@passed=0; failed=0; for case in $(TB_SHORT); do \
	name=$$(basename $$case .txt); status=$$(cat $(2)/$$name.rc 2>/dev/null || echo missing); \
	summary=$$(grep '^tb: '"$$name"' ' $(2)/$$name.log | tail -1); \
	if [ "$$status" = 0 ] && echo "$$summary" | grep -q ' PASS '; then \
		passed=$$((passed + 1)); echo "$$summary"; \
	else \
		failed=$$((failed + 1)); echo "tb: $$name FAIL (exit $$status)"; \
		grep 'FAIL\|first failure' $(2)/$$name.log | head -3; \
	fi; \
done; echo "$@: $$passed passed, $$failed failed"; echo $$failed > $(2)/failed
endef

tb-short: tb-build
	$(call run_cases,$(TB_BUILD)/fast/Vuad_core,$(TB_BUILD)/runs)
	@test "$$(cat $(TB_BUILD)/runs/failed)" = 0

# The short cases with random initial values (outside CI). The fast build starts every flop at
# zero, which is also what most removed resets gave, so only this run sees a flop that lost a reset
# it needs. Every core reset of a case then lands on random state as well.
TB_RANDOM_SEED ?= 1

.PHONY: tb-short-random
tb-short-random: cmodel stimulus $(TB_BUILD)/random/Vuad_core
	$(call run_cases,$(TB_BUILD)/random/Vuad_core,$(TB_BUILD)/random-runs,+verilator+rand+reset+2 +verilator+seed+$(TB_RANDOM_SEED))
	@test "$$(cat $(TB_BUILD)/random-runs/failed)" = 0

# One case, for the planted-bug runs
tb-smoke: tb-build
	$(TB_BUILD)/fast/Vuad_core --name=basic tests/cases/top/basic.txt

tb-full: tb-build
	$(TB_BUILD)/fast/Vuad_core --name=full_load tests/cases/top/full_load.txt

# 100 ms raw capture of all eight links read back whole over USB
tb-trace-full: tb-build
	$(TB_BUILD)/fast/Vuad_core --name=trace_raw_100ms tests/cases/top/trace_raw_100ms.txt

# Line coverage of the RTL over the short regression
coverage: cmodel stimulus $(TB_BUILD)/cov/Vuad_core
	@rm -rf $(TB_BUILD)/coverage
	$(call run_cases,$(TB_BUILD)/cov/Vuad_core,$(TB_BUILD)/coverage,--coverage=$(TB_BUILD)/coverage/$$name.dat)
	verilator_coverage --write-info $(TB_BUILD)/coverage/lines.info $(TB_BUILD)/coverage/*.dat
	awk -f tb/top/coverage_summary.awk $(TB_BUILD)/coverage/lines.info | sort
	verilator_coverage --annotate $(TB_BUILD)/coverage/annotated --annotate-min 1 $(TB_BUILD)/coverage/*.dat \
		> $(TB_BUILD)/coverage/annotate.txt
	tail -3 $(TB_BUILD)/coverage/annotate.txt
	@# Coverage of a run with a failing case is no figure, and the sign-off asks for 90 % of the lines.
	@# The gate is the annotated total, which counts a line only when every point on it is hit and is
	@# the figure that the README gives. The lines with any point hit (lines.info) are printed only:
	@# they are the same lines, which is checked, so they can never be fewer.
	@test "$$(cat $(TB_BUILD)/coverage/failed)" = 0 \
		|| { echo "coverage: $$(cat $(TB_BUILD)/coverage/failed) cases failed"; exit 1; }
	@awk -F'[:,]' '/^DA:/ { total++; if ($$3 > 0) hit++ } END { if (total == 0) { print "coverage: no lines"; exit 1 } \
		printf "coverage: %d of %d lines with a point hit, %.2f %%\n", hit, total, 100 * hit / total; \
		print total > "$(TB_BUILD)/coverage/lines.total" }' $(TB_BUILD)/coverage/lines.info
	@awk -v lines=$$(cat $(TB_BUILD)/coverage/lines.total) \
		'/^Total coverage \([0-9]+\/[0-9]+\)/ { text = $$3; gsub(/[()]/, "", text); split(text, part, "/"); \
		hit = part[1]; total = part[2] } \
		END { if (total == 0) { print "coverage: no annotated total"; exit 1 } \
		if (total != lines) { printf "coverage: annotated total of %d lines, lines.info %d\n", total, lines; exit 1 } \
		printf "coverage: %d of %d lines with every point hit, %.2f %%\n", hit, total, 100 * hit / total; \
		exit (100 * hit < 90 * total) }' $(TB_BUILD)/coverage/annotate.txt

# Silicon lane counts, each in its own make with its own folder: two code columns at 112.64 MHz
# and one at 225.28 MHz. The parent make builds the model libraries and each binary once, so that
# a parallel make does not build them twice at the same time.
TB_COLS2 := TB_COLS=2 TB_CHIP_CYCLES=88
TB_COLS1 := TB_COLS=1 TB_CHIP_CYCLES=176

.PHONY: tb-build-cols2 tb-build-cols1 tb-short-cols2 tb-short-cols1 tb-full-cols2 tb-full-cols1 tb-ci-cols2

tb-build-cols2: cmodel stimulus
	$(MAKE) --no-print-directory tb-build $(TB_COLS2)

tb-build-cols1: cmodel stimulus
	$(MAKE) --no-print-directory tb-build $(TB_COLS1)

tb-short-cols2: tb-build-cols2
	$(MAKE) --no-print-directory tb-short $(TB_COLS2)

tb-short-cols1: tb-build-cols1
	$(MAKE) --no-print-directory tb-short $(TB_COLS1)

tb-full-cols2: tb-build-cols2
	$(MAKE) --no-print-directory tb-full $(TB_COLS2)

tb-full-cols1: tb-build-cols1
	$(MAKE) --no-print-directory tb-full $(TB_COLS1)

# A few cases at two code columns for CI: detections and collisions, the collection boundary, lane
# records and link event times in the trace
TB_CI_COLS2 := $(addprefix tests/cases/top/,basic.txt collided.txt collect_boundary.txt trace_probe_lanes.txt \
	trace_probe_events.txt)

tb-ci-cols2: tb-build-cols2
	$(MAKE) --no-print-directory tb-short $(TB_COLS2) TB_SHORT="$(TB_CI_COLS2)"
