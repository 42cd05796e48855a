# Full-size runs, outside CI: make -k -j4 full

PNR_SEEDS := 1 2 3 4

# A seed that has not finished by then is stopped and reported as failed (exit 124)
PNR_TIMEOUT ?= 5400

# Targets are expanded when this file is read, ahead of mk/top.mk, so the paths are spelled out
SEED_BUILD := $(BUILD)/top

# Tools of the full-size runs, checked when make reads this file with full as a goal, so that a
# missing one stops make before any step starts. A CI machine has every one but rumur.
FULL_TOOLS := $(PYTHON) $(YOSYS) $(YOSYS)-config $(NEXTPNR) ecppack ecpunpack $(VERILATOR) verilator_coverage \
	$(or $(IVERILOG),iverilog) $(or $(VVP),vvp) rumur $(CC) g++ git timeout
ifneq ($(filter full,$(MAKECMDGOALS)),)
FULL_MISSING := $(strip $(foreach tool,$(FULL_TOOLS),$(if $(shell command -v $(tool)),,$(tool))))
ifneq ($(FULL_MISSING),)
$(error full: missing $(FULL_MISSING) (needs $(FULL_TOOLS)))
endif
endif

.PHONY: full pnr-seeds closure-bars
full: pnr-seeds closure-bars link-ooc chan-ooc corr-ooc resolve-ooc report-ooc trace-ooc sdram-ooc tb-full tb-trace-full tb-short-random \
	tb-short-cols2 tb-short-cols1 tb-full-cols2 tb-full-cols1 \
	trace-full montecarlo coverage model xstate xstate-subframe xstate-planted netlist-smoke mutant-full

# Every seed is routed on its own; the committed seed must meet every clock and pass the crossing
# check, and at least one of the others must meet every clock
pnr-seeds: $(foreach seed,$(PNR_SEEDS),$(SEED_BUILD)/seed$(seed)/timing.txt)
	@for seed in $(PNR_SEEDS); do echo "seed $$seed"; sed 's/^/  /' $(TOP_BUILD)/seed$$seed/timing.txt; \
	  grep "^crossings:\|^unlisted\|OVER BOUND\|MISSING" $(TOP_BUILD)/seed$$seed/crossings.txt | sed 's/^/  /'; done
	@grep -q "^timing: PASS" $(TOP_BUILD)/seed$(PNR_SEED)/timing.txt \
	  || { echo "pnr-seeds: committed seed $(PNR_SEED) fails" >&2; exit 1; }
	@grep -q "^crossings: PASS" $(TOP_BUILD)/seed$(PNR_SEED)/crossings.txt \
	  || { echo "pnr-seeds: committed seed $(PNR_SEED) fails the crossing check" >&2; exit 1; }
	@passed=0; for seed in $(filter-out $(PNR_SEED),$(PNR_SEEDS)); do \
	  grep -q "^timing: PASS" $(TOP_BUILD)/seed$$seed/timing.txt && passed=$$((passed + 1)); done; \
	  test $$passed -ge 1 || { echo "pnr-seeds: no other seed meets every clock" >&2; exit 1; }

# Closure bars: every seed meets every clock, and the committed seed and two others keep 30 % on
# the core clock, 20 % on the others and route in under 45 minutes
closure-bars: $(foreach seed,$(PNR_SEEDS),$(SEED_BUILD)/seed$(seed)/timing.txt)
	$(PYTHON) flow/closure_bars.py $(SEED_BUILD) $(PNR_SEED) $(PNR_SEEDS)

# PLL C is read back from every seed's bitstream. A seed that fails the read-back loses its
# timing summary, so that pnr-seeds cannot pass on it and the next run routes it again.
$(SEED_BUILD)/seed%/timing.txt: $(SEED_BUILD)/uad_fpga_top.json fpga/uad_fpga_top.lpf flow/floorplan.py
	mkdir -p $(@D)
	status=0; timeout $(PNR_TIMEOUT) $(NEXTPNR) $(NEXTPNR_DEVICE) --json $< --lpf fpga/uad_fpga_top.lpf --placer static \
	  --pre-place flow/floorplan.py --seed $* --report $(@D)/pnr-report.json --detailed-timing-report \
	  --write $(@D)/routed.json --textcfg $(@D)/$(FPGA_TOP).config --log $(@D)/pnr.log > $(@D)/floorplan.txt 2> /dev/null \
	  || status=$$?; \
	$(PYTHON) flow/timing.py $(@D)/pnr.log $(@D)/pnr-report.json > $@.part; \
	cat $(@D)/floorplan.txt >> $@.part; \
	echo "nextpnr exit $$status" >> $@.part; \
	$(PYTHON) flow/crossings.py $(@D)/routed.json $(@D)/pnr-report.json $(CROSSING_TABLE) \
	  > $(@D)/crossings.txt || true; mv $@.part $@
	ecppack --compress $(@D)/$(FPGA_TOP).config $(@D)/$(FPGA_TOP).bit
	ecpunpack $(@D)/$(FPGA_TOP).bit $(@D)/$(FPGA_TOP).unpacked.config > /dev/null 2>&1 \
	  || { echo "seed $*: ecpunpack failed"; rm -f $@; exit 1; }
	$(PYTHON) flow/pll_check.py $(@D)/$(FPGA_TOP).unpacked.config $(@D)/routed.json > $(@D)/pll.txt \
	  || { cat $(@D)/pll.txt; rm -f $@; exit 1; }
	$(PYTHON) flow/placement_png.py $(@D)/routed.json $(@D)/placement.png
	$(PYTHON) flow/congestion.py $(@D)/routed.json --png $(@D)/congestion.png > $(@D)/congestion.txt

# The netlist's own rule, which runs synthesis when its inputs' content changes, is in mk/top.mk
