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
