# Register file, USB bridge, core and FPGA top levels, and the FPGA flow
TOP_BUILD := $(BUILD)/top

# Every RTL file of the core, package first
TOP_PKG := rtl/pkg/uad_pkg.sv
TOP_RTL := $(filter-out $(TOP_PKG) rtl/tech/%, $(sort $(shell find rtl -name '*.sv')))
TOP_GENERIC := $(TOP_PKG) $(sort $(wildcard rtl/tech/generic/*.sv)) $(TOP_RTL)
TOP_INCLUDE := -Irtl/chan

.PHONY: lint lint-core

lint: lint-core

lint-core:
	$(VERILATOR) --lint-only -Wall $(TOP_INCLUDE) --top-module uad_core flow/lint.vlt $(TOP_GENERIC)

# Unit tests of the register file and the USB bridge
TOP_VERILATOR_TB := $(VERILATOR) --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint \
	-Wno-style -j 2 --build-jobs 2

.PHONY: top-test regs-test usb-test

top-test: regs-test usb-test

regs-test:
	$(TOP_VERILATOR_TB) --top-module tb_regs -Mdir $(TOP_BUILD)/regs $(TOP_PKG) \
	  rtl/tech/generic/tech_ram_dp.sv $(sort $(wildcard rtl/regs/*.sv)) tb/unit/regs/tb_regs.sv \
	  > $(TOP_BUILD)/regs-build.log 2>&1 || { tail -40 $(TOP_BUILD)/regs-build.log; exit 1; }
	$(TOP_BUILD)/regs/Vtb_regs | tee $(TOP_BUILD)/regs-test.log
	grep -q "^regs: PASSED" $(TOP_BUILD)/regs-test.log

usb-test:
	$(TOP_VERILATOR_TB) --top-module tb_usb -Mdir $(TOP_BUILD)/usb $(TOP_INCLUDE) $(TOP_GENERIC) \
	  tb/unit/usb/tb_usb.sv > $(TOP_BUILD)/usb-build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/usb-build.log; exit 1; }
	$(TOP_BUILD)/usb/Vtb_usb | tee $(TOP_BUILD)/usb-test.log
	grep -q "^usb: PASSED" $(TOP_BUILD)/usb-test.log
