# Core clock PLL read back from the bitstream

# The clock module alone, as written and with two faults planted in sed-made copies (CLKOP
# feedback, CLKOP_DIV 11). Only the first may pass, and its unpacked configuration must still
# fail without its CLKOS_DIV word and with a line that the check cannot read.
PLL_BUILD := $(BUILD)/pll
PLL_CASE := tests/cases/pll
PLL_CLOCKS := fpga/uad_fpga_clocks.sv

.PHONY: pll-check
pll-check:
	mkdir -p $(PLL_BUILD)/clkop $(PLL_BUILD)/divider $(PLL_BUILD)/real
	sed -e 's/FEEDBK_PATH \( *\)("INT_OS")/FEEDBK_PATH \1("CLKOP")/' \
	  -e 's/\.CLKFB \( *\)(core_feedback)/.CLKFB \1(clk_core)/' $(PLL_CLOCKS) > $(PLL_BUILD)/clkop/uad_fpga_clocks.sv
	sed -e 's/\.CLKOP_DIV \( *\)(10)/.CLKOP_DIV \1(11)/' $(PLL_CLOCKS) > $(PLL_BUILD)/divider/uad_fpga_clocks.sv
	test $$(diff $(PLL_CLOCKS) $(PLL_BUILD)/clkop/uad_fpga_clocks.sv | grep -c '^>') -eq 2 \
	  || { echo "pll-check: the CLKOP feedback plant no longer applies"; exit 1; }
	test $$(diff $(PLL_CLOCKS) $(PLL_BUILD)/divider/uad_fpga_clocks.sv | grep -c '^>') -eq 1 \
	  || { echo "pll-check: the divider plant no longer applies"; exit 1; }

	set -e; for variant in real clkop divider; do \
	  dir=$(PLL_BUILD)/$$variant; clocks=$$dir/uad_fpga_clocks.sv; \
	  test $$variant != real || clocks=$(PLL_CLOCKS); \
	  $(YOSYS) -q -l $$dir/synth.log -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --empty-blackboxes \
	    $$clocks $(PLL_CASE)/pll_check.sv --top pll_check; \
	    synth_ecp5 -top pll_check -json $$dir/pll_check.json"; \
	  $(NEXTPNR) $(NEXTPNR_DEVICE) --json $$dir/pll_check.json --lpf $(PLL_CASE)/pll_check.lpf --seed 1 \
	    --write $$dir/routed.json --textcfg $$dir/pll_check.config --log $$dir/pnr.log > /dev/null 2>&1 \
	    || { tail -20 $$dir/pnr.log; exit 1; }; \
	  ecppack --compress $$dir/pll_check.config $$dir/pll_check.bit; \
	  ecpunpack $$dir/pll_check.bit $$dir/unpacked.config > $$dir/unpack.log 2>&1 \
	    || { tail -5 $$dir/unpack.log; exit 1; }; \
	  $(call keep_status,$(PYTHON) flow/pll_check.py $$dir/unpacked.config $$dir/routed.json,$$dir/pll.txt,$$variant); \
	done

	grep -v "^word: CLKOS_DIV " $(PLL_BUILD)/real/unpacked.config > $(PLL_BUILD)/real/no-word.config
	sed 's/^enum: FEEDBK_PATH INT_OS$$/enum FEEDBK_PATH INT_OS/' $(PLL_BUILD)/real/unpacked.config \
	  > $(PLL_BUILD)/real/bad-line.config
	set -e; for plant in no-word bad-line; do \
	  $(call keep_status,$(PYTHON) flow/pll_check.py $(PLL_BUILD)/real/$$plant.config $(PLL_BUILD)/real/routed.json,\
	    $(PLL_BUILD)/real/$$plant.txt,$$plant); \
	done

	grep -q "^pll-check: PASS" $(PLL_BUILD)/real/pll.txt
	grep -q "^real: exit 0" $(PLL_BUILD)/real/pll.txt
	grep -q "^pll-check: feedback is external (no bits), not INT_OS" $(PLL_BUILD)/clkop/pll.txt
	grep -q "^clkop: exit 1" $(PLL_BUILD)/clkop/pll.txt
	grep -q "^pll-check: CLKOP is 51.2 MHz, not 56.32 MHz" $(PLL_BUILD)/divider/pll.txt
	grep -q "^divider: exit 1" $(PLL_BUILD)/divider/pll.txt
	grep -q "^pll-check: error: tile .* has no CLKOS_DIV word" $(PLL_BUILD)/real/no-word.txt
	grep -q "^no-word: exit 1" $(PLL_BUILD)/real/no-word.txt
	grep -q "^pll-check: error: .* not understood" $(PLL_BUILD)/real/bad-line.txt
	grep -q "^bad-line: exit 1" $(PLL_BUILD)/real/bad-line.txt
	@echo "pll-check: PASSED (PLL C reads back as INT_OS at 56.32 MHz; CLKOP feedback, CLKOP_DIV 11, a missing word and an unread line fail)"
