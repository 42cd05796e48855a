# Register file, USB bridge, core and FPGA top levels, and the FPGA flow
TOP_BUILD := $(BUILD)/top

# Every RTL file of the core, package first
TOP_PKG := rtl/pkg/uad_pkg.sv
TOP_RTL := $(filter-out $(TOP_PKG) rtl/tech/%, $(sort $(shell find rtl -name '*.sv')))
TOP_GENERIC := $(TOP_PKG) $(sort $(wildcard rtl/tech/generic/*.sv)) $(TOP_RTL)
TOP_INCLUDE := -Irtl/chan

.PHONY: lint lint-core

lint: lint-core

# The core at the FPGA setting and at the two silicon lane counts
lint-core:
	$(VERILATOR) --lint-only -Wall $(TOP_INCLUDE) --top-module uad_core flow/lint.vlt $(TOP_GENERIC)
	$(VERILATOR) --lint-only -Wall $(TOP_INCLUDE) --top-module uad_core -GCOLS=2 -GCHIP_CYCLES=88 flow/lint.vlt \
	  $(TOP_GENERIC)
	$(VERILATOR) --lint-only -Wall $(TOP_INCLUDE) --top-module uad_core -GCOLS=1 -GCHIP_CYCLES=176 flow/lint.vlt \
	  $(TOP_GENERIC)
	$(VERILATOR) --lint-only -Wall $(TOP_INCLUDE) --top-module uad_core -GUNIT_RESET_REGS=1 flow/lint.vlt $(TOP_GENERIC)

# Unit tests of the register file and the USB bridge
TOP_VERILATOR_TB := $(VERILATOR) --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint \
	-Wno-style -j 2 --build-jobs 2

.PHONY: top-test regs-test report-test usb-test

top-test: regs-test report-test usb-test

# Once for the prototype window and once for the wider W = 141, from random initial values
regs-test:
	@mkdir -p $(TOP_BUILD)
	set -e; for w in 128 141; do \
	  $(TOP_VERILATOR_TB) $(TOP_RANDOM_BUILD) --top-module tb_regs -GW=$$w -Mdir $(TOP_BUILD)/regs$$w $(TOP_PKG) \
	    rtl/tech/generic/tech_ram_dp.sv rtl/tech/generic/tech_ram_sdp.sv rtl/tech/generic/tech_clock_divider.sv \
	    $(sort $(wildcard rtl/regs/*.sv)) \
	    tb/unit/regs/tb_regs.sv \
	    > $(TOP_BUILD)/regs$$w-build.log 2>&1 || { tail -40 $(TOP_BUILD)/regs$$w-build.log; exit 1; }; \
	  $(TOP_BUILD)/regs$$w/Vtb_regs $(TOP_RANDOM) | tee $(TOP_BUILD)/regs$$w-test.log; \
	  grep -q "^regs: PASSED" $(TOP_BUILD)/regs$$w-test.log; \
	done

# Flops and memories of the register, report and USB benches start at random values, so that a
# missing reset shows up
TOP_RANDOM_BUILD := --x-assign unique --x-initial unique
TOP_TB_SEED ?= 1
TOP_RANDOM := +verilator+rand+reset+2 +verilator+seed+$(TOP_TB_SEED)

# Report table across its clock boundary, on a real divided clock and on the FPGA's clock enable.
# Both runs must leave the same signature of the core-side ports.
report-test:
	@mkdir -p $(TOP_BUILD)
	set -e; for tech in generic ecp5; do \
	  $(TOP_VERILATOR_TB) $(TOP_RANDOM_BUILD) --top-module tb_report_table -Mdir $(TOP_BUILD)/report-$$tech \
	    rtl/tech/generic/tech_ram_dp.sv rtl/tech/$$tech/tech_clock_divider.sv rtl/regs/uad_report_table.sv \
	    tb/unit/regs/tb_report_table.sv > $(TOP_BUILD)/report-$$tech-build.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/report-$$tech-build.log; exit 1; }; \
	  $(TOP_BUILD)/report-$$tech/Vtb_report_table $(TOP_RANDOM) | tee $(TOP_BUILD)/report-$$tech-test.log; \
	  grep -q "^report: PASSED" $(TOP_BUILD)/report-$$tech-test.log; \
	done
	grep "^report: signature" $(TOP_BUILD)/report-generic-test.log > $(TOP_BUILD)/report-signatures.txt
	grep "^report: signature" $(TOP_BUILD)/report-ecp5-test.log >> $(TOP_BUILD)/report-signatures.txt
	test $$(sort -u $(TOP_BUILD)/report-signatures.txt | wc -l) -eq 1 \
	  || { echo "report-test: the two clock divider wrappers differ"; cat $(TOP_BUILD)/report-signatures.txt; exit 1; }

# Each planted fault must make report-test fail (outside CI, about a minute)
.PHONY: report-faults
report-faults:
	MAKE="$(MAKE)" BUILD=$(BUILD) $(PYTHON) tb/unit/regs/plant_faults.py

# Report table and its clock divider alone, at 75.1 MHz on the core clock (outside CI)
REPORT_OOC_MHZ := 75.1
REPORT_OOC_RTL := rtl/tech/ecp5/tech_ram_dp.sv rtl/tech/ecp5/tech_clock_divider.sv rtl/regs/uad_report_table.sv \
	tb/unit/regs/report_ooc.sv

.PHONY: report-ooc
report-ooc:
	mkdir -p $(TOP_BUILD)/ooc
	$(YOSYS) -q -l $(TOP_BUILD)/ooc/report.synth.log -p "read_slang $(REPORT_OOC_RTL) --top report_ooc; \
	  synth_ecp5 -top report_ooc -nowidelut -json $(TOP_BUILD)/ooc/report.json; \
	  tee -q -o $(TOP_BUILD)/ooc/report.stat stat"
	$(NEXTPNR) $(NEXTPNR_DEVICE) --json $(TOP_BUILD)/ooc/report.json --out-of-context --placer static \
	  --freq $(REPORT_OOC_MHZ) --report $(TOP_BUILD)/ooc/report.report.json --log $(TOP_BUILD)/ooc/report.pnr.log
	$(PYTHON) tb/unit/resolve/ooc_summary.py report_ooc $(TOP_BUILD)/ooc/report.report.json \
	  $(TOP_BUILD)/ooc/report.stat $(REPORT_OOC_MHZ)

usb-test:
	@mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR_TB) $(TOP_RANDOM_BUILD) --top-module tb_usb -Mdir $(TOP_BUILD)/usb $(TOP_INCLUDE) $(TOP_GENERIC) \
	  tb/unit/usb/tb_usb.sv > $(TOP_BUILD)/usb-build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/usb-build.log; exit 1; }
	$(TOP_BUILD)/usb/Vtb_usb $(TOP_RANDOM) | tee $(TOP_BUILD)/usb-test.log
	grep -q "^usb: PASSED" $(TOP_BUILD)/usb-test.log

# FPGA top: lint, pins, synthesis, packing, place and route, bitstream
FPGA_TOP := uad_fpga_top
FPGA_RTL := $(TOP_PKG) $(sort $(wildcard rtl/tech/ecp5/*.sv)) $(TOP_RTL) fpga/uad_fpga_clocks.sv \
	fpga/uad_fpga_top.sv
FPGA_LPF := fpga/uad_fpga_top.lpf
YOSYS_DATDIR = $(shell $(YOSYS)-config --datdir)
NEXTPNR_DEVICE := --85k --package CABGA554 --speed 8
PNR_SEED := $(shell cat flow/pnr_seed)
CROSSING_TABLE := doc/clock_reset_plan.rst

.PHONY: lint-fpga pins pins-check pin-plan pin-plan-check synth pack pnr bit

lint: lint-fpga

lint-fpga:
	$(VERILATOR) --lint-only -Wall $(TOP_INCLUDE) --top-module $(FPGA_TOP) flow/lint.vlt \
	  flow/lint_ecp5.vlt $(YOSYS_DATDIR)/ecp5/cells_bb.v flow/ecp5_io_cells.sv $(FPGA_RTL)

pins:
	$(PYTHON) fpga/gen_pins.py write $(FPGA_LPF)

pins-check:
	$(PYTHON) fpga/gen_pins.py check $(FPGA_LPF)
	$(PYTHON) fpga/gen_pins.py selftest $(FPGA_LPF)

# Pin and bank plan for the board team, with the I/O cell use read from the synthesized netlist.
# The check also fails when a link data pin has lost its centred input delay.
pin-plan:
	test -s $(TOP_BUILD)/$(FPGA_TOP).json || { echo "pin-plan: run make synth first" >&2; exit 1; }
	$(PYTHON) fpga/gen_pins.py plan $(FPGA_LPF) --netlist $(TOP_BUILD)/$(FPGA_TOP).json

pin-plan-check:
	test -s $(TOP_BUILD)/$(FPGA_TOP).json || { echo "pin-plan-check: run make synth first" >&2; exit 1; }
	$(PYTHON) fpga/gen_pins.py plan-check $(FPGA_LPF) --netlist $(TOP_BUILD)/$(FPGA_TOP).json

# The netlist is made again when the content of what synthesis reads changes, not its dates, since
# a checkout laid anew gives every file a new date. synth.inputs holds the Yosys version and a hash
# of every input, this make file (which holds the script) among them; synth writes it before Yosys
# starts, and its rule below rewrites it only when the content differs, so that the netlist rule
# runs synthesis once per change, also under make -j with several targets reading the netlist.
SYNTH_INPUTS = $(FPGA_RTL) flow/ecp5_io_cells.sv $(sort $(wildcard rtl/chan/*.svh)) mk/top.mk flow/utilization.py \
	$(YOSYS_DATDIR)/ecp5/cells_bb.v
define synth_inputs
{ $(YOSYS) -V && sha256sum $(SYNTH_INPUTS); } > $(1) || { rm -f $(1); exit 1; }
endef

.PHONY: synth-inputs-force
$(TOP_BUILD)/synth.inputs: synth-inputs-force
	@mkdir -p $(@D)
	@$(call synth_inputs,$@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed since the last netlist"; fi

$(TOP_BUILD)/$(FPGA_TOP).json: $(TOP_BUILD)/synth.inputs
	$(MAKE) --no-print-directory synth

synth: pins-check
	mkdir -p $(TOP_BUILD)
	@$(call synth_inputs,$(TOP_BUILD)/synth.inputs)
	$(YOSYS) -q -l $(TOP_BUILD)/synth.log -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v \
	  -v flow/ecp5_io_cells.sv --empty-blackboxes $(TOP_INCLUDE) $(FPGA_RTL) --top $(FPGA_TOP); \
	  synth_ecp5 -top $(FPGA_TOP) -nowidelut -json $(TOP_BUILD)/$(FPGA_TOP).json; \
	  tee -q -o $(TOP_BUILD)/synth.stat stat -top $(FPGA_TOP)"
	$(PYTHON) flow/utilization.py $(TOP_BUILD)/$(FPGA_TOP).json > $(TOP_BUILD)/utilization.txt
	cat $(TOP_BUILD)/utilization.txt

pack: pins-check
	test -s $(TOP_BUILD)/$(FPGA_TOP).json || { echo "pack: run make synth first" >&2; exit 1; }
	$(NEXTPNR) $(NEXTPNR_DEVICE) --json $(TOP_BUILD)/$(FPGA_TOP).json --lpf $(FPGA_LPF) \
	  --pack-only --log $(TOP_BUILD)/pack.log > /dev/null 2>&1 \
	  || { tail -30 $(TOP_BUILD)/pack.log; exit 1; }
	grep -A 30 "Device utilisation" $(TOP_BUILD)/pack.log | grep -E "TRELLIS|DP16KD|MULT18|EHXPLLL|DCC"

# Full place and route, outside CI, on the committed seed. The timing summary is written even
# when nextpnr fails, so that a failing run still leaves its figures.
pnr: pins-check
	test -s $(TOP_BUILD)/$(FPGA_TOP).json || { echo "pnr: run make synth first" >&2; exit 1; }
	status=0; $(NEXTPNR) $(NEXTPNR_DEVICE) --json $(TOP_BUILD)/$(FPGA_TOP).json --lpf $(FPGA_LPF) \
	  --placer static --pre-place flow/floorplan.py --seed $(PNR_SEED) --report $(TOP_BUILD)/pnr-report.json \
	  --detailed-timing-report \
	  --placed-svg $(TOP_BUILD)/placement.svg --write $(TOP_BUILD)/$(FPGA_TOP)-routed.json \
	  --textcfg $(TOP_BUILD)/$(FPGA_TOP).config --log $(TOP_BUILD)/pnr.log > $(TOP_BUILD)/floorplan.txt \
	  2> /dev/null || status=$$?; \
	cat $(TOP_BUILD)/floorplan.txt; \
	$(PYTHON) flow/timing.py $(TOP_BUILD)/pnr.log $(TOP_BUILD)/pnr-report.json \
	  | tee $(TOP_BUILD)/timing.txt; \
	$(PYTHON) flow/crossings.py $(TOP_BUILD)/$(FPGA_TOP)-routed.json $(TOP_BUILD)/pnr-report.json \
	  $(CROSSING_TABLE) > $(TOP_BUILD)/crossings.txt; \
	grep -v "^    worst" $(TOP_BUILD)/crossings.txt; \
	test $$status -eq 0 && grep -q "^timing: PASS" $(TOP_BUILD)/timing.txt \
	  && grep -q "^crossings: PASS" $(TOP_BUILD)/crossings.txt

bit:
	test -s $(TOP_BUILD)/$(FPGA_TOP).config || { echo "bit: run make pnr first" >&2; exit 1; }
	ecppack --compress $(TOP_BUILD)/$(FPGA_TOP).config $(TOP_BUILD)/$(FPGA_TOP).bit

