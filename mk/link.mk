# Link receivers, speed bridges, CDC FIFO and technology wrappers
LINK_BUILD := $(BUILD)/link

.PHONY: tech-synth

# Each ECP5 wrapper must map onto its primitive
tech-synth:
	mkdir -p $(LINK_BUILD)/tech
	set -e; for check in \
	  "tech_ram_dp:-G DEPTH=1024 -G WIDTH=18:DP16KD" \
	  "tech_ram_sdp:-G DEPTH=512 -G WIDTH=36:DP16KD" \
	  "tech_lutram:-G DEPTH=16 -G WIDTH=33:TRELLIS_DPR16X4" \
	  "tech_iddr::IDDRX1F" \
	  "tech_iddr::DELAYG" \
	  "tech_arith_divider::CCU2C"; do \
	  module=$${check%%:*}; rest=$${check#*:}; params=$${rest%%:*}; cell=$${rest#*:}; \
	  $(YOSYS) -q -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --empty-blackboxes $$params rtl/tech/ecp5/$$module.sv \
	    --top $$module; \
	    synth_ecp5 -top $$module -nowidelut; tee -q -o $(LINK_BUILD)/tech/$$module.stat stat"; \
	  grep -Eq "^ +[0-9]+ +$$cell$$" $(LINK_BUILD)/tech/$$module.stat \
	    || { echo "tech-synth: $$module did not map to $$cell"; exit 1; }; \
	  echo "tech-synth: $$module maps to $$cell"; \
	done

# The link's input delay in the bitstream. The centred mode alone (read without the cell
# library, so that the cell carries no DEL_VALUE) and tech_iddr (read like the whole design) must
# come out of nextpnr and ecppack with the same tap count, which the link input budget uses.
LINK_TAPS_BUILD := $(LINK_BUILD)/taps
LINK_TAPS_CASE  := tests/cases/delay_taps

.PHONY: link-delay-taps
link-delay-taps:
	mkdir -p $(LINK_TAPS_BUILD)
	$(YOSYS) -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog $(LINK_TAPS_CASE)/mode.v; \
	  synth_ecp5 -top delay_taps -json $(LINK_TAPS_BUILD)/mode.json"
	$(YOSYS) -q -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --empty-blackboxes \
	  rtl/tech/ecp5/tech_iddr.sv $(LINK_TAPS_CASE)/wrapper.sv --top delay_taps; \
	  synth_ecp5 -top delay_taps -json $(LINK_TAPS_BUILD)/wrapper.json"
	set -e; for design in mode wrapper; do \
	  $(NEXTPNR) $(NEXTPNR_DEVICE) --json $(LINK_TAPS_BUILD)/$$design.json --lpf $(LINK_TAPS_CASE)/delay_taps.lpf \
	    --textcfg $(LINK_TAPS_BUILD)/$$design.config --log $(LINK_TAPS_BUILD)/$$design.pnr.log > /dev/null 2>&1 \
	    || { tail -20 $(LINK_TAPS_BUILD)/$$design.pnr.log; exit 1; }; \
	  ecppack $(LINK_TAPS_BUILD)/$$design.config $(LINK_TAPS_BUILD)/$$design.bit; \
	  ecpunpack $(LINK_TAPS_BUILD)/$$design.bit $(LINK_TAPS_BUILD)/$$design.unpacked.config > /dev/null 2>&1; \
	done
	$(PYTHON) flow/delay_taps.py $(LINK_TAPS_BUILD)/mode.unpacked.config $(LINK_TAPS_BUILD)/wrapper.unpacked.config

# Murphi model of the CDC FIFO reset handshake, outside CI
.PHONY: model link-model full
model: link-model
full: link-model link-ooc

link-model:
	mkdir -p $(LINK_BUILD)/formal
	rumur --threads 2 formal/cdc_fifo.m --output $(LINK_BUILD)/formal/cdc_fifo.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $(LINK_BUILD)/formal/cdc_fifo $(LINK_BUILD)/formal/cdc_fifo.c -lpthread
	timeout 300 $(LINK_BUILD)/formal/cdc_fifo > $(LINK_BUILD)/formal/cdc_fifo.log 2>&1 \
	  || { tail -40 $(LINK_BUILD)/formal/cdc_fifo.log; exit 1; }
	grep -q "No error found" $(LINK_BUILD)/formal/cdc_fifo.log
	grep -E "states, .* rules fired" $(LINK_BUILD)/formal/cdc_fifo.log

# Unit tests, in CI. A run passes only if the simulator exits cleanly and prints PASSED.
link_run = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; grep -E "^tb_|ERROR" $(2) | head -5; \
	grep -q PASSED $(2) && ! grep -q -E "ERROR|FAILED" $(2)

LINK_RTL := rtl/tech/generic/tech_sync.sv rtl/tech/generic/tech_reset_sync.sv \
	rtl/tech/generic/tech_lutram.sv rtl/tech/generic/tech_iddr.sv \
	rtl/link/uad_cdc_handshake.sv rtl/link/uad_cdc_fifo.sv
LINK_VERILATOR := $(VERILATOR) --binary --timing -O2 --build-jobs 2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique

# Flops and memories start at random values, so that a missing reset shows up
LINK_TB_SEED ?= 1
LINK_RANDOM := +verilator+rand+reset+2 +verilator+seed+$(LINK_TB_SEED)

.PHONY: link-test link-test-tech link-test-cdc link-test-rx link-test-group link-xcheck
link-test: link-test-tech link-test-cdc link-test-rx link-test-group link-xcheck

link-test-tech:
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) --top-module tb_tech -Mdir $(LINK_BUILD)/tech_tb tb/unit/link/tb_tech.sv \
	  rtl/tech/generic/tech_arith_divider.sv rtl/tech/generic/tech_ram_dp.sv \
	  rtl/tech/generic/tech_lutram.sv > $(LINK_BUILD)/tech_tb.build.log 2>&1
	$(call link_run,$(LINK_BUILD)/tech_tb/Vtb_tech $(LINK_RANDOM),$(LINK_BUILD)/tech_tb.log)

link-test-cdc:
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) --top-module tb_cdc_fifo -Mdir $(LINK_BUILD)/cdc2 -GDEPTH_LOG2=1 \
	  tb/unit/link/tb_cdc_fifo.sv $(LINK_RTL) > $(LINK_BUILD)/cdc2.build.log 2>&1
	$(LINK_VERILATOR) --top-module tb_cdc_fifo -Mdir $(LINK_BUILD)/cdc8 -GDEPTH_LOG2=3 \
	  tb/unit/link/tb_cdc_fifo.sv $(LINK_RTL) > $(LINK_BUILD)/cdc8.build.log 2>&1
	$(LINK_VERILATOR) --top-module tb_cdc_fifo -Mdir $(LINK_BUILD)/cdc2b -GDEPTH_LOG2=1 -GBLOCK_RAM=1 \
	  tb/unit/link/tb_cdc_fifo.sv $(LINK_RTL) rtl/tech/generic/tech_ram_sdp.sv > $(LINK_BUILD)/cdc2b.build.log 2>&1
	$(LINK_VERILATOR) --top-module tb_cdc_fifo -Mdir $(LINK_BUILD)/cdc8b -GDEPTH_LOG2=3 -GBLOCK_RAM=1 \
	  tb/unit/link/tb_cdc_fifo.sv $(LINK_RTL) rtl/tech/generic/tech_ram_sdp.sv > $(LINK_BUILD)/cdc8b.build.log 2>&1
	set -e; for depth in 2 8 2b 8b; do for seed in 1 2 3 4; do \
	  $(call link_run,$(LINK_BUILD)/cdc$$depth/Vtb_cdc_fifo +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed,$(LINK_BUILD)/cdc$$depth.$$seed.log); \
	done; done

link-test-rx:
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) --top-module tb_link_rx -Mdir $(LINK_BUILD)/rx rtl/pkg/uad_pkg.sv \
	  tb/unit/link/tb_link_rx.sv $(LINK_RTL) rtl/link/uad_link_rx.sv > $(LINK_BUILD)/rx.build.log 2>&1
	$(call link_run,$(LINK_BUILD)/rx/Vtb_link_rx +seed=1 $(LINK_RANDOM),$(LINK_BUILD)/rx.log)

LINK_GROUP_TESTS := framing ppm clock_stop core_reset core_reset_clock_stop

link-test-group:
	@mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) --top-module tb_link_group -Mdir $(LINK_BUILD)/group rtl/pkg/uad_pkg.sv \
	  tb/unit/link/tb_link_group.sv $(LINK_RTL) \
	  rtl/link/uad_link_rx.sv rtl/link/uad_link_framer.sv rtl/link/uad_clock_watch.sv \
	  rtl/link/uad_link_group.sv > $(LINK_BUILD)/group.build.log 2>&1
	set -e; for test in $(LINK_GROUP_TESTS); do \
	  $(call link_run,$(LINK_BUILD)/group/Vtb_link_group +test=$$test +seed=1 $(LINK_RANDOM),$(LINK_BUILD)/group.$$test.log); \
	done

# Out-of-context timing of one link group, outside CI. The I/O cell has no pad to sit on
# out of context, so the generic flop pair stands in for IDDRX1F here.
LINK_OOC_SRC := rtl/pkg/uad_pkg.sv $(filter-out rtl/tech/ecp5/tech_iddr.sv,$(wildcard rtl/tech/ecp5/*.sv)) \
	rtl/tech/generic/tech_iddr.sv $(wildcard rtl/link/*.sv)

.PHONY: link-ooc
link-ooc:
	mkdir -p $(LINK_BUILD)/ooc
	$(YOSYS) -q -l $(LINK_BUILD)/ooc/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(LINK_OOC_SRC) --top uad_link_group; \
	  synth_ecp5 -top uad_link_group -nowidelut -json $(LINK_BUILD)/ooc/group.json; \
	  tee -q -o $(LINK_BUILD)/ooc/group.stat stat"
	printf 'ctx.addClock("link_clk", 160)\nctx.addClock("clk_core", 75.1)\n' > $(LINK_BUILD)/ooc/clocks.py
	$(NEXTPNR) --85k --package CABGA554 --speed 8 --json $(LINK_BUILD)/ooc/group.json --out-of-context \
	  --placer static --pre-pack $(LINK_BUILD)/ooc/clocks.py --seed 1 \
	  --report $(LINK_BUILD)/ooc/report.json > $(LINK_BUILD)/ooc/pnr.log 2>&1
	grep -A8 "cells$$" $(LINK_BUILD)/ooc/group.stat
	grep -E "Max frequency|Max delay" $(LINK_BUILD)/ooc/pnr.log | tail -4
	test $$(grep -E "Max frequency for clock '(link_clk|clk_core)'" $(LINK_BUILD)/ooc/pnr.log | tail -2 | grep -c PASS) -eq 2

# Four-state run in Icarus: no unknown control output of a group after reset
link-xcheck:
	@mkdir -p $(LINK_BUILD)
	mkdir -p $(LINK_BUILD)/icarus
	iverilog -g2012 -o $(LINK_BUILD)/icarus/xcheck.vvp -s tb_link_xcheck rtl/pkg/uad_pkg.sv \
	  $(wildcard rtl/tech/generic/*.sv) $(wildcard rtl/link/*.sv) tb/unit/link/tb_link_xcheck.sv
	$(call link_run,vvp -n $(LINK_BUILD)/icarus/xcheck.vvp,$(LINK_BUILD)/icarus/xcheck.log)
	@# The same run with one output bit forced unknown for a cycle must fail
	! vvp -n $(LINK_BUILD)/icarus/xcheck.vvp +plant_x > $(LINK_BUILD)/icarus/xcheck-planted.log 2>&1
	grep -q "ERROR .* ps: unknown control output" $(LINK_BUILD)/icarus/xcheck-planted.log \
	  || { echo "link-xcheck: the planted unknown was not caught"; tail -5 $(LINK_BUILD)/icarus/xcheck-planted.log; exit 1; }
	@echo "link-xcheck: planted unknown output caught"
