# Trace capture, core side: lint, smoke test and out-of-context timing
TRACE_BUILD := $(BUILD)/trace
# The core side alone, without the wrapper that joins it to the SDRAM side
TRACE_RTL := rtl/link/uad_cdc_handshake.sv rtl/link/uad_cdc_fifo.sv \
	$(filter-out rtl/trace/uad_trace_path.sv,$(sort $(wildcard rtl/trace/*.sv)))
TRACE_WRAPPERS := tech_sync.sv tech_reset_sync.sv tech_lutram.sv tech_ram_sdp.sv
TRACE_GENERIC := rtl/pkg/uad_pkg.sv $(addprefix rtl/tech/generic/,$(TRACE_WRAPPERS)) $(TRACE_RTL)
TRACE_ECP5 := rtl/pkg/uad_pkg.sv $(addprefix rtl/tech/ecp5/,$(TRACE_WRAPPERS)) $(TRACE_RTL)

.PHONY: trace-lint trace-smoke trace-ooc

trace-lint:
	set -e; for cols in 1 4 8; do \
	  $(VERILATOR) --lint-only -Wall -GCOLS=$$cols --top-module uad_trace flow/lint.vlt $(TRACE_GENERIC); \
	  echo "trace-lint: COLS=$$cols clean"; \
	done

# Flops and memories start random, so that a missing reset shows up
trace-smoke:
	mkdir -p $(TRACE_BUILD)
	$(VERILATOR) --binary --timing -O2 --build-jobs 2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module tb_trace_smoke -GCORE_MHZ=$(TRACE_CORE_MHZ) -Mdir $(TRACE_BUILD)/smoke \
	  $(TRACE_GENERIC) tb/unit/trace/tb_trace_smoke.sv > $(TRACE_BUILD)/smoke.build.log 2>&1 \
	  || { tail -30 $(TRACE_BUILD)/smoke.build.log; exit 1; }
	$(TRACE_BUILD)/smoke/Vtb_trace_smoke +verilator+rand+reset+2 +verilator+seed+1 > $(TRACE_BUILD)/smoke.log 2>&1 \
	  || { tail -30 $(TRACE_BUILD)/smoke.log; exit 1; }
	grep -E "^(FAIL|trace-smoke)" $(TRACE_BUILD)/smoke.log | head -20
	grep -q "^trace-smoke: PASSED" $(TRACE_BUILD)/smoke.log

# The core side at 75.1 MHz and the crossing's read side at 133 MHz on clk_sdram
TRACE_OOC_CORE_MHZ ?= 75.1
TRACE_OOC_SDRAM_MHZ ?= 133

trace-ooc:
	mkdir -p $(TRACE_BUILD)/ooc
	$(YOSYS) -q -l $(TRACE_BUILD)/ooc/synth.log -p "read_slang $(TRACE_ECP5) --top uad_trace; \
	  synth_ecp5 -top uad_trace -nowidelut -json $(TRACE_BUILD)/ooc/trace.json; \
	  tee -q -o $(TRACE_BUILD)/ooc/trace.stat stat"
	printf 'ctx.addClock("clk_core", $(TRACE_OOC_CORE_MHZ))\nctx.addClock("clk_sdram", $(TRACE_OOC_SDRAM_MHZ))\n' \
	  > $(TRACE_BUILD)/ooc/clocks.py
	$(NEXTPNR) --85k --package CABGA554 --speed 8 --json $(TRACE_BUILD)/ooc/trace.json --out-of-context \
	  --placer static --pre-pack $(TRACE_BUILD)/ooc/clocks.py --seed 1 \
	  --report $(TRACE_BUILD)/ooc/report.json > $(TRACE_BUILD)/ooc/pnr.log 2>&1
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(TRACE_BUILD)/ooc/trace.stat
	grep -E "Max frequency for clock" $(TRACE_BUILD)/ooc/pnr.log | tail -2
	test $$(grep -E "Max frequency for clock '(clk_core|clk_sdram)'" $(TRACE_BUILD)/ooc/pnr.log | tail -2 | grep -c PASS) -eq 2
