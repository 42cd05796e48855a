# Channelizer and window capture
CHAN_BUILD := $(BUILD)/chan
CHAN_RTL := rtl/chan/uad_chan_mixer.sv rtl/chan/uad_chan_filter.sv rtl/chan/uad_chan.sv
CHAN_TECH_GENERIC := rtl/tech/generic/tech_lutram.sv rtl/tech/generic/tech_ram_dp.sv
CHAN_TECH_ECP5 := rtl/tech/ecp5/tech_lutram.sv rtl/tech/ecp5/tech_ram_dp.sv
CHAN_TB := tb/unit/chan/tb_chan.cpp tb/unit/chan/chan_ref.h
CHAN_RATE_SUBFRAMES ?= 40

.PHONY: chan-lint chan-test chan-synth chan-ooc chan-faults chan-xcheck

chan-lint:
	set -e; for nwin in 512 538; do \
	  $(VERILATOR) --lint-only -Wall -Irtl/chan -GNWIN=$$nwin $(CHAN_TECH_GENERIC) $(CHAN_RTL) --top-module uad_chan; \
	done

# The testbench also checks every capture write against the model's step functions
CHAN_MODEL_LIB := $(BUILD)/model/libuadmodel.a

# The window of W = 141 (NWIN = 538) at 56.32 MHz
$(CHAN_BUILD)/obj/tb_chan: $(CHAN_RTL) $(CHAN_TECH_GENERIC) $(CHAN_TB) rtl/chan/uad_chan_coeffs.svh model/chan_coeffs.h \
	  model/uad_dsp.h $(CHAN_MODEL_LIB)
	mkdir -p $(CHAN_BUILD)
	$(VERILATOR) --cc --exe --build -j 2 --assert --x-assign unique --x-initial unique -Irtl/chan --top-module uad_chan -GNWIN=538 \
	  --Mdir $(CHAN_BUILD)/obj -o tb_chan -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -DCHAN_NWIN=538 -DCHAN_CHIP_CYCLES=44 -I$(CURDIR)/model -I$(CURDIR)/tb/unit/chan" \
	  -LDFLAGS "$(abspath $(CHAN_MODEL_LIB))" \
	  $(CHAN_TECH_GENERIC) $(CHAN_RTL) $(CURDIR)/tb/unit/chan/tb_chan.cpp

# The same testbench with the window of W = 128 (NWIN = 512) at 51.2 MHz
$(CHAN_BUILD)/obj512/tb_chan: $(CHAN_RTL) $(CHAN_TECH_GENERIC) $(CHAN_TB) rtl/chan/uad_chan_coeffs.svh model/chan_coeffs.h \
	  model/uad_dsp.h $(CHAN_MODEL_LIB)
	mkdir -p $(CHAN_BUILD)
	$(VERILATOR) --cc --exe --build -j 2 --assert --x-assign unique --x-initial unique -Irtl/chan --top-module uad_chan -GNWIN=512 \
	  --Mdir $(CHAN_BUILD)/obj512 -o tb_chan -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -DCHAN_NWIN=512 -DCHAN_CHIP_CYCLES=40 -I$(CURDIR)/model -I$(CURDIR)/tb/unit/chan" \
	  -LDFLAGS "$(abspath $(CHAN_MODEL_LIB))" \
	  $(CHAN_TECH_GENERIC) $(CHAN_RTL) $(CURDIR)/tb/unit/chan/tb_chan.cpp

# Flops and memories start at random values, so that a missing reset shows up
CHAN_TB_SEED ?= 1
CHAN_RANDOM := +verilator+rand+reset+2 +verilator+seed+$(CHAN_TB_SEED)

chan-test: chan-lint $(CHAN_BUILD)/obj/tb_chan $(CHAN_BUILD)/obj512/tb_chan chan-xcheck chan-synth
	$(CHAN_BUILD)/obj/tb_chan --rate-subframes=$(CHAN_RATE_SUBFRAMES) $(CHAN_RANDOM)
	$(CHAN_BUILD)/obj512/tb_chan --rate-subframes=4 $(CHAN_RANDOM)

# Each planted fault must be reported by the check named for it (outside CI, about three minutes)
chan-faults: $(CHAN_MODEL_LIB)
	$(PYTHON) tb/unit/chan/plant_faults.py --build $(CHAN_BUILD)/faults --verilator $(VERILATOR) \
	  --model-lib $(CHAN_MODEL_LIB)

# Synthesis of one instance with the ECP5 wrappers at NWIN = 538; every filter multiply must take one MULT18X18D
$(CHAN_BUILD)/synth/uad_chan.json: $(CHAN_RTL) $(CHAN_TECH_ECP5) rtl/chan/uad_chan_coeffs.svh mk/chan.mk
	mkdir -p $(CHAN_BUILD)/synth
	$(YOSYS) -q -l $(CHAN_BUILD)/synth/yosys.log -p "read_slang -I rtl/chan -GNWIN=538 $(CHAN_TECH_ECP5) $(CHAN_RTL) --top uad_chan; \
	  synth_ecp5 -top uad_chan -nowidelut -json $@; tee -q -o $(CHAN_BUILD)/synth/stat.txt stat"

chan-synth: $(CHAN_BUILD)/synth/uad_chan.json
	@grep -Eq "^ +8 +MULT18X18D$$" $(CHAN_BUILD)/synth/stat.txt || { echo "chan-synth: expected exactly 8 MULT18X18D"; exit 1; }
	@grep -Eq "^ +3 +DP16KD$$" $(CHAN_BUILD)/synth/stat.txt || { echo "chan-synth: expected exactly 3 DP16KD"; exit 1; }
	@grep -E "CCU2C|LUT4|MULT18X18D|DP16KD|DPR16X4|TRELLIS_FF" $(CHAN_BUILD)/synth/stat.txt

# Out-of-context place and route of one instance at 75.1 MHz (outside CI)
CHAN_OOC_MHZ := 75.1

chan-ooc: chan-synth
	$(NEXTPNR) --85k --package CABGA554 --speed 8 --json $(CHAN_BUILD)/synth/uad_chan.json \
	  --out-of-context --placer static --freq $(CHAN_OOC_MHZ) --seed 1 \
	  --report $(CHAN_BUILD)/ooc_report.json -l $(CHAN_BUILD)/ooc.log
	$(PYTHON) tb/unit/chan/ooc_summary.py $(CHAN_BUILD)/ooc_report.json $(CHAN_OOC_MHZ)

# Four-state run with Icarus: no unknown control output after reset
IVERILOG ?= iverilog
VVP ?= vvp

$(CHAN_BUILD)/icarus/uad_chan_coeffs_flat.svh: rtl/chan/uad_chan_coeffs.svh tb/unit/chan/flatten_coeffs.py
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/chan/flatten_coeffs.py $< $@

chan-xcheck: $(CHAN_BUILD)/icarus/uad_chan_coeffs_flat.svh
	$(IVERILOG) -g2012 -DUAD_CHAN_COEFF_FLAT -I$(CHAN_BUILD)/icarus -Irtl/chan -o $(CHAN_BUILD)/icarus/xcheck.vvp \
	  -s tb_chan_xcheck $(CHAN_TECH_GENERIC) $(CHAN_RTL) tb/unit/chan/tb_chan_xcheck.sv
	timeout 300 $(VVP) -n $(CHAN_BUILD)/icarus/xcheck.vvp > $(CHAN_BUILD)/icarus/xcheck.log
	grep -E "FAIL|PASSED|FAILED" $(CHAN_BUILD)/icarus/xcheck.log | head -20
	grep -q "xcheck: PASSED" $(CHAN_BUILD)/icarus/xcheck.log
