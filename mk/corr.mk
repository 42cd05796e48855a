# Correlator array: lint, unit test and out-of-context timing
CORR_BUILD := $(BUILD)/corr
CORR_RTL := rtl/corr/uad_corr_lane.sv rtl/corr/uad_corr_code_bank.sv rtl/corr/uad_corr_array.sv
CORR_WRAPPERS := tech_clock_gate.sv tech_ram_dp.sv tech_ram_sdp.sv
CORR_GENERIC := $(addprefix rtl/tech/generic/,$(CORR_WRAPPERS))
CORR_ECP5 := $(addprefix rtl/tech/ecp5/,$(CORR_WRAPPERS))
CORR_COLS := 1 2 4 8
CORR_TB_SEED ?= 1

# Testbench runs as COLS:W:CHIP_CYCLES. Every lane count at W = 141 and 56.32 MHz, and the
# prototype array once more at W = 128 and 51.2 MHz.
CORR_RUNS := $(foreach cols,$(CORR_COLS),$(cols):141:44) 4:128:40
CORR_VERILATOR := $(VERILATOR) --binary --timing -O2 --build-jobs 2 -j 2 -Wno-fatal \
	--output-split 0 --output-split-cfuncs 0 --x-assign unique --x-initial unique

.PHONY: corr-lint corr-fanout corr-test corr-ooc

corr-lint:
	set -e; for w in 128 141; do for cols in $(CORR_COLS); do \
	  $(VERILATOR) --lint-only -Wall -GCOLS=$$cols -GW=$$w --top-module uad_corr_array $(CORR_GENERIC) $(CORR_RTL); \
	  echo "corr-lint: COLS=$$cols W=$$w clean"; \
	done; done

# The distribution must survive synthesis, which merges identical flops unless they are kept
corr-fanout:
	set -e; for cols in 4 8; do \
	  mkdir -p $(CORR_BUILD)/synth$$cols; \
	  $(YOSYS) -q -l $(CORR_BUILD)/synth$$cols/synth.log -p "read_slang -GCOLS=$$cols -GW=141 $(CORR_ECP5) \
	    $(CORR_RTL) --top uad_corr_array; synth_ecp5 -top uad_corr_array -nowidelut \
	    -json $(CORR_BUILD)/synth$$cols/corr.json"; \
	  $(PYTHON) tb/unit/corr/fanout_check.py $(CORR_BUILD)/synth$$cols/corr.json uad_corr_array; \
	done

# Verilator splits fork/join processes across files it then cannot link, so output splitting is off.
# Memories and flops start random, so that a missing reset or zero mask shows up.
corr-test: corr-lint corr-fanout
	mkdir -p $(CORR_BUILD)
	set -e; for run in $(CORR_RUNS); do \
	  cols=$${run%%:*}; rest=$${run#*:}; w=$${rest%%:*}; chip=$${rest#*:}; name=c$$cols-w$$w; \
	  $(CORR_VERILATOR) -GCOLS=$$cols -GW=$$w -GCHIP_CYCLES=$$chip --top-module tb_corr -Mdir $(CORR_BUILD)/sim-$$name \
	    $(CORR_GENERIC) $(CORR_RTL) tb/unit/corr/tb_corr.sv > $(CORR_BUILD)/build-$$name.log 2>&1 \
	    || { tail -20 $(CORR_BUILD)/build-$$name.log; exit 1; }; \
	  $(CORR_BUILD)/sim-$$name/Vtb_corr +seed=$(CORR_TB_SEED) +verilator+rand+reset+2 +verilator+seed+$(CORR_TB_SEED) \
	    | tee $(CORR_BUILD)/test-$$name.log; \
	  grep -q '^TB_CORR_OK$$' $(CORR_BUILD)/test-$$name.log \
	    || { echo "corr-test: COLS=$$cols W=$$w failed"; exit 1; }; \
	done

# Timing of the prototype array alone at W = 141 and 75.1 MHz, a few seeds, two at a time
CORR_OOC_SEEDS ?= 1 2 3 4
CORR_OOC_MHZ ?= 75.1

corr-ooc:
	mkdir -p $(CORR_BUILD)/ooc
	$(YOSYS) -q -l $(CORR_BUILD)/ooc/synth.log -p "read_slang -GCOLS=4 -GW=141 $(CORR_ECP5) $(CORR_RTL) \
	  --top uad_corr_array; synth_ecp5 -top uad_corr_array -nowidelut -json $(CORR_BUILD)/ooc/corr.json; \
	  tee -q -o $(CORR_BUILD)/ooc/stat.txt stat"
	rm -f $(CORR_BUILD)/ooc/seed*.json
	printf '%s\n' $(CORR_OOC_SEEDS) | xargs -P 2 -I{} $(NEXTPNR) --85k --package CABGA554 --speed 8 \
	  --json $(CORR_BUILD)/ooc/corr.json --out-of-context --placer static --freq $(CORR_OOC_MHZ) \
	  --seed {} --report $(CORR_BUILD)/ooc/seed{}.json -l $(CORR_BUILD)/ooc/seed{}.log -q
	grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$$' $(CORR_BUILD)/ooc/stat.txt
	$(PYTHON) tb/unit/corr/fanout_check.py $(CORR_BUILD)/ooc/corr.json uad_corr_array
	$(PYTHON) tb/unit/corr/ooc_summary.py $(CORR_OOC_MHZ) \
	  $(foreach seed,$(CORR_OOC_SEEDS),$(CORR_BUILD)/ooc/seed$(seed).json)

# Each planted fault in a copy of the RTL must make the testbench fail
.PHONY: corr-faults
corr-faults:
	mkdir -p $(CORR_BUILD)/faults
	$(PYTHON) tb/unit/corr/plant_faults.py --verilator $(VERILATOR) --build $(CORR_BUILD)/faults $(CORR_GENERIC)
