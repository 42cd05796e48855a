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

.PHONY: tb-build tb-short tb-limit-check tb-smoke tb-full tb-trace-full coverage

# Builds of the core: fast (every flop at zero), cov (line coverage) and random (every flop and
# memory at a random value at power-up, for tb-short-random)
TB_VARIANT_FLAGS_fast := --x-assign fast --x-initial fast
TB_VARIANT_FLAGS_cov := --coverage-line
TB_VARIANT_FLAGS_random := --x-assign unique --x-initial unique

# Verilator's own make does not know the model libraries, so the recipe removes the binary first
# to link it again when only the model changed
$(TB_BUILD)/%/Vuad_core: $(TB_RTL) $(TB_STUBS) $(TB_SOURCES) tb/top/public.vlt mk/tb.mk $(BUILD)/model/libuadmodel.a \
		$(BUILD)/montecarlo/libuadstim.a
	@test -n "$(TB_VARIANT_FLAGS_$*)" || { echo "tb: no build $* of the core"; exit 1; }
	@mkdir -p $(TB_BUILD)/$*
	@rm -f $@
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_VARIANT_FLAGS_$*) -Mdir $(TB_BUILD)/$* \
		tb/top/public.vlt $(TB_RTL) $(TB_STUBS) $(TB_ROOT)/tb/top/tb_main.cpp $(TB_ROOT)/tb/common/sdram_model.cpp > $(TB_BUILD)/$*.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/$*.log; exit 1; }

tb-build: cmodel stimulus $(TB_BUILD)/fast/Vuad_core

# Each case ends at its own simulated-time limit (its limit line, 60 ms without one), which
# stops a case that waits for something that never comes whatever the machine's load. The wall
# clock only backs that up, for a simulation that stops advancing: a case is killed after
# TB_WALL_MARGIN times (TB_WALL_START + its limit in ms x TB_WALL_PER_MS) seconds, where the
# rate is the slowest wall time per simulated ms measured at this lane count under the load of
# the full-size target (testbench README).
TB_WALL_MARGIN ?= 4
TB_WALL_START := 60
TB_WALL_PER_MS := $(if $(filter 1,$(TB_COLS)),3.3,$(if $(filter 2,$(TB_COLS)),2.6,2.3))

# Cases $(4) on binary $(1), TB_JOBS at a time, with a log and an exit status per case in folder
# $(2) and extra options $(3) ($$name is the case). Every case runs even after a failure, a case
# passes only with exit 0 and its PASS line, and a missing status counts as a failure. The number
# of failed cases is left in $(2)/failed, so that a report can still follow before the rule fails.
define run_cases
@test -n "$(4)" || { echo "$@: no cases in tests/cases/top"; exit 1; }
@mkdir -p $(2) && rm -f $(2)/*.rc $(2)/*.wall $(2)/failed
@printf '%s\n' $(4) | xargs -P $(TB_JOBS) -I{} sh -c \
	'name=$$(basename {} .txt); \
	wall=$$(awk -v margin=$(TB_WALL_MARGIN) -v start=$(TB_WALL_START) -v rate=$(TB_WALL_PER_MS) \
	"BEGIN { ms = 60 } \$$1 == \"limit\" { for (i = 2; i <= NF; i++) if (\$$i ~ /^ms=/) ms = substr(\$$i, 4) + 0 } \
	END { printf \"%d\", margin * (start + rate * ms) + 1 }" {}); echo $$wall > $(2)/$$name.wall; \
	timeout $$wall $(1) --name=$$name $(3) {} > $(2)/$$name.log 2>&1; echo $$? > $(2)/$$name.rc'
@passed=0; failed=0; for case in $(4); do \
	name=$$(basename $$case .txt); status=$$(cat $(2)/$$name.rc 2>/dev/null || echo missing); \
	summary=$$(grep '^tb: '"$$name"' ' $(2)/$$name.log | tail -1); \
	if [ "$$status" = 0 ] && echo "$$summary" | grep -q ' PASS '; then \
		passed=$$((passed + 1)); echo "$$summary"; \
	else \
		failed=$$((failed + 1)); echo "tb: $$name FAIL (exit $$status)"; \
		[ "$$status" = 124 ] && echo "tb: $$name stopped by the wall clock after $$(cat $(2)/$$name.wall) s"; \
		grep 'FAIL\|first failure' $(2)/$$name.log | head -3; \
	fi; \
done; echo "$@: $$passed passed, $$failed failed"; echo $$failed > $(2)/failed
endef

tb-short: tb-build tb-limit-check
	$(call run_cases,$(TB_BUILD)/fast/Vuad_core,$(TB_BUILD)/runs,,$(TB_SHORT))
	@test "$$(cat $(TB_BUILD)/runs/failed)" = 0

# A case that waits for a report that never comes must end on its simulated-time limit and
# count as a failure
TB_HANG := tests/cases/hang/wait_forever.txt

tb-limit-check: tb-build
	$(call run_cases,$(TB_BUILD)/fast/Vuad_core,$(TB_BUILD)/hang,,$(TB_HANG))
	@test "$$(cat $(TB_BUILD)/hang/failed)" = 1 && test "$$(cat $(TB_BUILD)/hang/wait_forever.rc)" = 1 \
		&& grep -q '^tb: wait_forever first failure: time limit of 8 ms simulated reached' $(TB_BUILD)/hang/wait_forever.log \
		|| { echo "tb-limit-check: the case that never ends was not stopped on its simulated-time limit"; exit 1; }
	@echo "tb-limit-check: PASS"

# The short cases with random initial values (outside CI). The fast build starts every flop at
# zero, which is also what most removed resets gave, so only this run sees a flop that lost a reset
# it needs. Every core reset of a case then lands on random state as well.
TB_RANDOM_SEED ?= 1

.PHONY: tb-short-random
tb-short-random: cmodel stimulus $(TB_BUILD)/random/Vuad_core
	$(call run_cases,$(TB_BUILD)/random/Vuad_core,$(TB_BUILD)/random-runs,+verilator+rand+reset+2 +verilator+seed+$(TB_RANDOM_SEED),$(TB_SHORT))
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
	$(call run_cases,$(TB_BUILD)/cov/Vuad_core,$(TB_BUILD)/coverage,--coverage=$(TB_BUILD)/coverage/$$name.dat,$(TB_SHORT))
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
