# SDRAM side of trace capture: lint, bring-up test and out-of-context timing
SDRAM_BUILD := $(BUILD)/sdram
SDRAM_RTL := rtl/link/uad_cdc_handshake.sv rtl/link/uad_cdc_fifo.sv $(sort $(wildcard rtl/sdram/*.sv))
SDRAM_WRAPPERS := tech_sync.sv tech_reset_sync.sv tech_lutram.sv tech_ram_sdp.sv tech_in_reg.sv tech_out_reg.sv
SDRAM_GENERIC := $(addprefix rtl/tech/generic/,$(SDRAM_WRAPPERS))

.PHONY: sdram-lint sdram-test sdram-ooc

sdram-lint:
	$(VERILATOR) --lint-only -Wall --top-module uad_sdram_trace flow/lint.vlt $(SDRAM_GENERIC) $(SDRAM_RTL)
	@echo "sdram-lint: clean"

# The I/O cell registers have no pad out of context, so the generic flops stand in for them
SDRAM_OOC_SRC := $(addprefix rtl/tech/ecp5/,$(filter-out tech_in_reg.sv tech_out_reg.sv,$(SDRAM_WRAPPERS))) \
	rtl/tech/generic/tech_in_reg.sv rtl/tech/generic/tech_out_reg.sv $(SDRAM_RTL)
SDRAM_OOC_SEED ?= 1

sdram-ooc:
	mkdir -p $(SDRAM_BUILD)/ooc
	$(YOSYS) -q -l $(SDRAM_BUILD)/ooc/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(SDRAM_OOC_SRC) --top uad_sdram_trace; \
	  synth_ecp5 -top uad_sdram_trace -nowidelut -json $(SDRAM_BUILD)/ooc/sdram.json; \
	  tee -q -o $(SDRAM_BUILD)/ooc/sdram.stat stat"
	printf 'ctx.addClock("clk_sdram", 133)\nctx.addClock("clk_usb", 80)\n' > $(SDRAM_BUILD)/ooc/clocks.py
	$(NEXTPNR) --85k --package CABGA554 --speed 8 --json $(SDRAM_BUILD)/ooc/sdram.json --out-of-context \
	  --placer static --pre-pack $(SDRAM_BUILD)/ooc/clocks.py --seed $(SDRAM_OOC_SEED) \
	  --report $(SDRAM_BUILD)/ooc/report.json > $(SDRAM_BUILD)/ooc/pnr.log 2>&1
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(SDRAM_BUILD)/ooc/sdram.stat
	grep -E "Max frequency" $(SDRAM_BUILD)/ooc/pnr.log | tail -2
	test $$(grep -E "Max frequency for clock +'(clk_sdram|clk_usb)'" $(SDRAM_BUILD)/ooc/pnr.log \
	  | tail -2 | grep -c PASS) -eq 2

# Bring-up test against the stand-in in the testbench. A run passes only if it prints PASSED.
SDRAM_VERILATOR := $(VERILATOR) --binary --timing -O2 --build-jobs 2 -j 2 -Wno-fatal -Wno-lint -Wno-style

sdram-test: sdram-lint
	mkdir -p $(SDRAM_BUILD)
	$(SDRAM_VERILATOR) --top-module tb_sdram_trace -Mdir $(SDRAM_BUILD)/sim $(SDRAM_GENERIC) $(SDRAM_RTL) \
	  tb/unit/sdram/tb_sdram_trace.sv > $(SDRAM_BUILD)/build.log 2>&1 || { tail -30 $(SDRAM_BUILD)/build.log; exit 1; }
	set -e; for seed in 1 2; do \
	  $(SDRAM_BUILD)/sim/Vtb_sdram_trace +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(SDRAM_BUILD)/test$$seed.log 2>&1 || true; \
	  grep -E "^(capture|ready|refreshes|ERROR|sdram:)" $(SDRAM_BUILD)/test$$seed.log | head -30; \
	  grep -q "^sdram: PASSED" $(SDRAM_BUILD)/test$$seed.log; \
	done

# Routed I/O delays of the unit on its own pins (outside CI). The pin lines are taken from the
# generated pin plan, so the harness sits exactly where the full design does.
SDRAM_IO_SRC := $(addprefix rtl/tech/ecp5/,$(SDRAM_WRAPPERS)) $(SDRAM_RTL) fpga/uad_fpga_clocks.sv \
	tb/unit/sdram/sdram_io_top.sv

.PHONY: sdram-io
sdram-io:
	mkdir -p $(SDRAM_BUILD)/io
	grep -E '"(clk_ref|board_reset_n|sdram_[a-z_]+(\[[0-9]+\])?)"' fpga/uad_fpga_top.lpf > $(SDRAM_BUILD)/io/pins.lpf
	printf 'LOCATE COMP "led" SITE "D5";\nIOBUF PORT "led" IO_TYPE=LVCMOS33;\n' >> $(SDRAM_BUILD)/io/pins.lpf
	$(YOSYS) -q -l $(SDRAM_BUILD)/io/synth.log -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v \
	  -v flow/ecp5_io_cells.sv --empty-blackboxes $(SDRAM_IO_SRC) --top sdram_io_top; \
	  synth_ecp5 -top sdram_io_top -nowidelut -json $(SDRAM_BUILD)/io/io.json"
	$(NEXTPNR) $(NEXTPNR_DEVICE) --json $(SDRAM_BUILD)/io/io.json --lpf $(SDRAM_BUILD)/io/pins.lpf \
	  --placer static --seed 1 --report $(SDRAM_BUILD)/io/report.json > $(SDRAM_BUILD)/io/pnr.log 2>&1
	grep -E "Max frequency|Max delay" $(SDRAM_BUILD)/io/pnr.log | tail -12
