# Combiner, profile store and resolver: unit tests and out-of-context timing
RESOLVE_BUILD := $(BUILD)/resolve
RESOLVE_TB := tb/unit/resolve
COMB_RTL := rtl/comb/uad_combiner.sv
RESOLVE_RTL := rtl/resolve/uad_serial_mult.sv rtl/resolve/uad_resolver.sv
RESOLVE_PKG := rtl/pkg/uad_pkg.sv
COMB_TECH_GENERIC := rtl/tech/generic/tech_ram_dp.sv rtl/tech/generic/tech_lutram.sv
RESOLVE_TECH_GENERIC := rtl/tech/generic/tech_ram_sdp.sv rtl/tech/generic/tech_lutram.sv \
	rtl/tech/generic/tech_arith_divider.sv
COMB_TECH_ECP5 := rtl/tech/ecp5/tech_ram_dp.sv rtl/tech/ecp5/tech_lutram.sv
RESOLVE_TECH_ECP5 := rtl/tech/ecp5/tech_ram_sdp.sv rtl/tech/ecp5/tech_lutram.sv \
	rtl/tech/ecp5/tech_arith_divider.sv
RESOLVE_VFLAGS := -Wall -Wno-DECLFILENAME
RESOLVE_CFLAGS := -O2 -std=c++17
RESOLVE_OOC_MHZ := 75.1

.PHONY: resolve-lint resolve-test resolve-ooc resolve-sim resolve-xcheck resolve-faults

resolve-test: resolve-lint resolve-sim resolve-xcheck

resolve-lint:
	for cols in 1 2 4 8; do \
	  $(VERILATOR) --lint-only $(RESOLVE_VFLAGS) -GCOLS=$$cols --top-module uad_combiner \
	    $(COMB_TECH_GENERIC) $(COMB_RTL) || exit 1; \
	done
	for w in 128 141; do \
	  $(VERILATOR) --lint-only $(RESOLVE_VFLAGS) -GW=$$w --top-module uad_resolver \
	    flow/lint.vlt $(RESOLVE_PKG) $(RESOLVE_TECH_GENERIC) $(RESOLVE_RTL) || exit 1; \
	done

# Unit testbenches
# The testbenches link the bit-exact model's library for a second opinion on every result
RESOLVE_MODEL_LIB := $(BUILD)/model/libuadmodel.a
# Flops and RAMs without a reset start from random values, so that a read of unwritten state shows up
RESOLVE_VERILATE = $(VERILATOR) --cc --exe --build --build-jobs 2 -j 2 $(RESOLVE_VFLAGS) -Wno-fatal \
	--x-assign unique --x-initial unique \
	-CFLAGS "$(RESOLVE_CFLAGS) -I$(CURDIR)/$(RESOLVE_TB) -I$(CURDIR)/model" -LDFLAGS $(abspath $(RESOLVE_MODEL_LIB))

$(RESOLVE_BUILD)/resolver_w%/Vuad_resolver: $(RESOLVE_PKG) $(RESOLVE_RTL) $(RESOLVE_TECH_GENERIC) $(RESOLVE_TB)/tb_resolver.cpp \
		$(RESOLVE_TB)/reference.h $(RESOLVE_MODEL_LIB)
	mkdir -p $(@D)
	$(RESOLVE_VERILATE) --public-flat-rw --Mdir $(@D) --top-module uad_resolver -GW=$* -CFLAGS -DTB_W=$* \
	  $(RESOLVE_PKG) $(RESOLVE_TECH_GENERIC) $(RESOLVE_RTL) $(CURDIR)/$(RESOLVE_TB)/tb_resolver.cpp > $(@D).build.log 2>&1 \
	  || { tail -30 $(@D).build.log; exit 1; }

$(RESOLVE_BUILD)/resolver_cols%/Vuad_resolver: $(RESOLVE_PKG) $(RESOLVE_RTL) $(RESOLVE_TECH_GENERIC) $(RESOLVE_TB)/tb_resolver.cpp \
		$(RESOLVE_TB)/reference.h $(RESOLVE_MODEL_LIB)
	mkdir -p $(@D)
	$(RESOLVE_VERILATE) --public-flat-rw --Mdir $(@D) --top-module uad_resolver -GW=141 -CFLAGS -DTB_W=141 \
	  -CFLAGS -DTB_COLS=$* \
	  $(RESOLVE_PKG) $(RESOLVE_TECH_GENERIC) $(RESOLVE_RTL) $(CURDIR)/$(RESOLVE_TB)/tb_resolver.cpp > $(@D).build.log 2>&1 \
	  || { tail -30 $(@D).build.log; exit 1; }

$(RESOLVE_BUILD)/combiner_c%/Vuad_combiner: $(COMB_RTL) $(COMB_TECH_GENERIC) $(RESOLVE_TB)/tb_combiner.cpp \
		$(RESOLVE_TB)/reference.h $(RESOLVE_MODEL_LIB)
	mkdir -p $(@D)
	$(RESOLVE_VERILATE) --Mdir $(@D) --top-module uad_combiner -GCOLS=$* -CFLAGS -DTB_COLS=$* \
	  $(COMB_TECH_GENERIC) $(COMB_RTL) $(CURDIR)/$(RESOLVE_TB)/tb_combiner.cpp > $(@D).build.log 2>&1 \
	  || { tail -30 $(@D).build.log; exit 1; }

RESOLVE_SIMS := $(RESOLVE_BUILD)/resolver_w141/Vuad_resolver $(RESOLVE_BUILD)/resolver_w128/Vuad_resolver \
	$(RESOLVE_BUILD)/resolver_cols1/Vuad_resolver $(RESOLVE_BUILD)/resolver_cols8/Vuad_resolver \
	$(RESOLVE_BUILD)/combiner_c4/Vuad_combiner $(RESOLVE_BUILD)/combiner_c1/Vuad_combiner \
	$(RESOLVE_BUILD)/combiner_c8/Vuad_combiner

resolve-sim: $(RESOLVE_SIMS)
	status=0; for sim in $(RESOLVE_SIMS); do \
	  $$sim +verilator+rand+reset+2 +verilator+seed+5 > $$sim.log 2>&1 || status=1; \
	  grep -E "FAIL|PASSED|FAILED|subframes|passes|codes per group|compared" $$sim.log | head -40; \
	  grep -q "PASSED" $$sim.log || status=1; \
	done; exit $$status

# Four-state run in Icarus, which also proves that it elaborates both units
IVERILOG ?= iverilog
VVP ?= vvp

resolve-xcheck: $(COMB_RTL) $(RESOLVE_PKG) $(RESOLVE_RTL) $(RESOLVE_TB)/tb_xcheck.sv
	mkdir -p $(RESOLVE_BUILD)/icarus
	$(IVERILOG) -g2012 -o $(RESOLVE_BUILD)/icarus/xcheck.vvp -s tb_xcheck $(RESOLVE_PKG) $(sort $(COMB_TECH_GENERIC) \
	  $(RESOLVE_TECH_GENERIC)) $(COMB_RTL) $(RESOLVE_RTL) $(RESOLVE_TB)/tb_xcheck.sv
	timeout 300 $(VVP) -n $(RESOLVE_BUILD)/icarus/xcheck.vvp > $(RESOLVE_BUILD)/icarus/xcheck.log
	grep -E "FAIL|PASSED|FAILED" $(RESOLVE_BUILD)/icarus/xcheck.log | head -20
	grep -q "xcheck: PASSED" $(RESOLVE_BUILD)/icarus/xcheck.log

# Each planted fault must make its testbench fail (outside CI, a few minutes)
resolve-faults: $(RESOLVE_MODEL_LIB)
	BUILD=$(BUILD) MAKE="$(MAKE)" $(PYTHON) $(RESOLVE_TB)/plant_faults.py

# Out-of-context timing, one unit at a time, the resolver at W = 141
$(RESOLVE_BUILD)/ooc/uad_combiner.json: $(COMB_RTL) $(COMB_TECH_ECP5) mk/resolve.mk
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/uad_combiner.synth.log -p "read_slang $(COMB_TECH_ECP5) $(COMB_RTL) --top uad_combiner; \
	  synth_ecp5 -top uad_combiner -nowidelut -json $@; tee -q -o $(@D)/uad_combiner.stat stat"

$(RESOLVE_BUILD)/ooc/uad_resolver.json: $(RESOLVE_PKG) $(RESOLVE_RTL) $(RESOLVE_TECH_ECP5) mk/resolve.mk
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/uad_resolver.synth.log -p "read_slang -GW=141 $(RESOLVE_PKG) $(RESOLVE_TECH_ECP5) $(RESOLVE_RTL) --top uad_resolver; \
	  synth_ecp5 -top uad_resolver -nowidelut -json $@; tee -q -o $(@D)/uad_resolver.stat stat"

# The static placer can leave two block RAMs or multipliers of these units stacked for good and never
# return (the resolver on seed 2, for example), so flow/block_sites.py fixes them first, and a run
# that has not finished in 30 minutes fails.
RESOLVE_OOC_SEED ?= 1

$(RESOLVE_BUILD)/ooc/%.report.json: $(RESOLVE_BUILD)/ooc/%.json flow/block_sites.py
	timeout 1800 $(NEXTPNR) --85k --package CABGA554 --speed 8 --json $< --out-of-context --placer static \
	  --pre-place flow/block_sites.py --seed $(RESOLVE_OOC_SEED) --freq $(RESOLVE_OOC_MHZ) --report $@ \
	  --log $(RESOLVE_BUILD)/ooc/$*.pnr.log

resolve-ooc: $(RESOLVE_BUILD)/ooc/uad_combiner.report.json $(RESOLVE_BUILD)/ooc/uad_resolver.report.json
	$(PYTHON) $(RESOLVE_TB)/ooc_summary.py uad_combiner $(RESOLVE_BUILD)/ooc/uad_combiner.report.json \
	  $(RESOLVE_BUILD)/ooc/uad_combiner.stat $(RESOLVE_OOC_MHZ)
	$(PYTHON) $(RESOLVE_TB)/ooc_summary.py uad_resolver $(RESOLVE_BUILD)/ooc/uad_resolver.report.json \
	  $(RESOLVE_BUILD)/ooc/uad_resolver.stat $(RESOLVE_OOC_MHZ)
