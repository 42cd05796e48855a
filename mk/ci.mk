# CI chain, run by .ci/run

# Every step runs even after a failure, so that one log shows the whole state. A step whose
# target is not defined yet fails like any other. CI_STEPS is the order of the summary.
CI_STEPS := lint cmodel-test montecarlo-smoke sdram-model-test link-test link-delay-taps chan-test corr-test resolve-test \
	sdram-test trace-test xstate xstate-planted \
	top-test tb-short tb-ci-cols2 synth pin-plan-check pack pll-check utilization crossings-test mutant-check

# Steps run side by side, CI_JOBS at a time, each as its own serial make with its output in its
# own log, which is printed whole when the step ends. The order below is what the steps share:
# cmodel-test and montecarlo-smoke build the model and stimulus libraries that later steps link,
# so every other step except lint waits for them; the steps that read the synthesized netlist wait
# for synth; and mutant-check, which skips the baselines of the steps that passed, comes last.
# The longest steps are listed first so that they start first.
CI_JOBS ?= 6
CI_LIBRARY_STEPS := cmodel-test montecarlo-smoke
CI_NETLIST_STEPS := pin-plan-check pack utilization
CI_SIDE_STEPS := tb-short synth corr-test top-test link-test chan-test resolve-test tb-ci-cols2 crossings-test link-delay-taps \
	pll-check trace-test sdram-test xstate xstate-planted sdram-model-test
CI_LAST_STEP := mutant-check
CI_LOGS = $(BUILD)/ci/logs
CI_ALL := $(addprefix ci-step-,lint $(CI_LIBRARY_STEPS) $(CI_SIDE_STEPS) $(CI_NETLIST_STEPS) $(CI_LAST_STEP))

# Some unit-test recipes write their logs before anything has made their folder, which only
# works in a checkout that built them once. CI starts from a fresh clone, so it lays out the
# build folder of every area first.
CI_AREAS := ci tb model montecarlo link chan corr resolve sdram top mutants xstate

.PHONY: test ci-steps $(CI_ALL)
test:
	@test "$$(echo $(sort $(CI_STEPS)))" = "$$(echo $(sort $(patsubst ci-step-%,%,$(CI_ALL))))" \
		|| { echo "ci: the scheduled steps differ from CI_STEPS"; exit 1; }
	@mkdir -p $(addprefix $(BUILD)/,$(CI_AREAS)) $(CI_LOGS)
	@rm -f $(BUILD)/ci/passed $(BUILD)/ci/failed $(CI_LOGS)/*.log
	@touch $(BUILD)/ci/passed $(BUILD)/ci/failed
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time"
	@$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps
	@for step in $(CI_STEPS); do \
		grep -q "^$$step " $(BUILD)/ci/passed $(BUILD)/ci/failed || { echo "$$step never ran" >> $(BUILD)/ci/failed; }; \
	done; \
	echo "ci: passed"; sed 's/^/ci:   /' $(BUILD)/ci/passed; \
	echo "ci: failed"; sed 's/^/ci:   /' $(BUILD)/ci/failed; \
	passed=$$(wc -l < $(BUILD)/ci/passed); failed=$$(wc -l < $(BUILD)/ci/failed); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

ci-steps: $(CI_ALL)

ci-step-montecarlo-smoke: ci-step-cmodel-test
$(addprefix ci-step-,$(CI_SIDE_STEPS)): ci-step-montecarlo-smoke
$(addprefix ci-step-,$(CI_NETLIST_STEPS)): ci-step-synth
ci-step-$(CI_LAST_STEP): $(filter-out ci-step-$(CI_LAST_STEP),$(CI_ALL))

# A step's own make runs serially (-j1), as each recipe was written for. Its pass or failure is
# recorded, never returned, so that the other steps go on.
$(CI_ALL): ci-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* CI_PASSED=$(BUILD)/ci/passed > $(CI_LOGS)/$*.log 2>&1; then \
		result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$* $${seconds}s" >> $(BUILD)/ci/$$result; \
	flock $(BUILD)/ci/print.lock sh -c 'echo "ci: ---- $$1 $$2 in $$3 s"; cat "$$4"' sh $* $$result $$seconds $(CI_LOGS)/$*.log

# Utilization print from the synthesis run
UTILIZATION_REPORT ?= $(BUILD)/top/utilization.txt

.PHONY: utilization
utilization:
	@test -s $(UTILIZATION_REPORT) || { echo "utilization: $(UTILIZATION_REPORT) missing or empty" >&2; exit 1; }
	@cat $(UTILIZATION_REPORT)

# Planted bugs marked for CI, each applied to its own copy of the design, MUTANT_PARALLEL side by side
MUTANT_PARALLEL ?= 4
.PHONY: mutant-check
mutant-check:
	$(PYTHON) scripts/mutate.py run --run ci --work $(BUILD)/mutants --parallel $(MUTANT_PARALLEL) $(if $(CI_PASSED),--passed $(CI_PASSED))

# Every drawn row, outside CI
.PHONY: mutant-full
mutant-full:
	$(PYTHON) scripts/mutate.py run --run full --work $(BUILD)/mutants
