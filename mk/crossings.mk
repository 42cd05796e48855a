# Crossing check on a small two-clock design, routed in seconds: clean, with an unsynchronized
# flop planted (PLANT=1), with the toggle routed through 32 LUT levels (PLANT=2) and, on the clean
# routing, with a pointer bound longer than its source period (plant 3)
CROSSINGS_BUILD := $(BUILD)/crossings
CROSSINGS_CASE := tests/cases/crossings
CROSSINGS_RTL := rtl/tech/ecp5/tech_sync.sv rtl/tech/ecp5/tech_reset_sync.sv rtl/tech/ecp5/tech_lutram.sv \
	rtl/link/uad_cdc_handshake.sv rtl/link/uad_cdc_fifo.sv $(CROSSINGS_CASE)/crossing_pair.sv
# Printed without the per-path lines
CROSSINGS_WORST := | grep -v "^plant .:     worst"

.PHONY: crossings-test
crossings-test:
	set -e; for plant in 0 1 2; do \
	  dir=$(CROSSINGS_BUILD)/plant$$plant; mkdir -p $$dir; \
	  $(YOSYS) -q -l $$dir/synth.log -p "read_slang -GPLANT=$$plant $(CROSSINGS_RTL) --top crossing_pair; \
	    synth_ecp5 -top crossing_pair -nowidelut -json $$dir/crossing_pair.json"; \
	  $(NEXTPNR) $(NEXTPNR_DEVICE) --json $$dir/crossing_pair.json --lpf $(CROSSINGS_CASE)/crossing_pair.lpf \
	    --placer static --seed 1 --report $$dir/pnr-report.json --detailed-timing-report \
	    --write $$dir/routed.json --log $$dir/pnr.log > /dev/null 2>&1 || { tail -20 $$dir/pnr.log; exit 1; }; \
	  $(call keep_status,$(PYTHON) flow/crossings.py $$dir/routed.json $$dir/pnr-report.json \
	    $(CROSSINGS_CASE)/crossing_pair.rst,$$dir/crossings.txt,plant $$plant,$(CROSSINGS_WORST)); \
	done
	grep -q "^crossings: PASS" $(CROSSINGS_BUILD)/plant0/crossings.txt
	grep -q "^unlisted data path a -> b .*planted_level.* -> planted_seen" $(CROSSINGS_BUILD)/plant1/crossings.txt
	grep -q "^crossings: FAIL" $(CROSSINGS_BUILD)/plant1/crossings.txt
	grep -q "^toggle .*OVER BOUND" $(CROSSINGS_BUILD)/plant2/crossings.txt
	grep -q "^crossings: FAIL" $(CROSSINGS_BUILD)/plant2/crossings.txt
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); del report['detailed_net_timings']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(CROSSINGS_BUILD)/plant0/pnr-report.json \
	  $(CROSSINGS_BUILD)/plant0/no-detail.json
	! $(PYTHON) flow/crossings.py $(CROSSINGS_BUILD)/plant0/routed.json $(CROSSINGS_BUILD)/plant0/no-detail.json \
	  $(CROSSINGS_CASE)/crossing_pair.rst > $(CROSSINGS_BUILD)/plant0/no-detail.txt
	grep -q "no detailed_net_timings section" $(CROSSINGS_BUILD)/plant0/no-detail.txt

# One a cycle on the acknowledge is its receiving period but longer than its source period on b
	mkdir -p $(CROSSINGS_BUILD)/plant3
	sed '/^FIFO pointers, acknowledge /s/1 b cycle/1 a cycle/' $(CROSSINGS_CASE)/crossing_pair.rst \
	  > $(CROSSINGS_BUILD)/plant3/crossing_pair.rst
	grep -q "^FIFO pointers, acknowledge .* pointer  1 a cycle" $(CROSSINGS_BUILD)/plant3/crossing_pair.rst
	$(call keep_status,$(PYTHON) flow/crossings.py $(CROSSINGS_BUILD)/plant0/routed.json \
	  $(CROSSINGS_BUILD)/plant0/pnr-report.json $(CROSSINGS_BUILD)/plant3/crossing_pair.rst,\
	  $(CROSSINGS_BUILD)/plant3/crossings.txt,plant 3,$(CROSSINGS_WORST))
	grep -q "^FIFO pointers, acknowledge .*  ABOVE PERIOD$$" $(CROSSINGS_BUILD)/plant3/crossings.txt
	grep -q "^crossings: pointer row 'FIFO pointers, acknowledge' .* above the 6.66[0-9] ns period of b" \
	  $(CROSSINGS_BUILD)/plant3/crossings.txt
	grep -q "^crossings: FAIL" $(CROSSINGS_BUILD)/plant3/crossings.txt
	grep -q "^plant 3: exit 1" $(CROSSINGS_BUILD)/plant3/crossings.txt
	@echo "crossings-test: PASSED (clean design passes, planted unsynchronized flop, slow crossing, missing report section and pointer bound above its source period fail)"
