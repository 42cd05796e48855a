# Uplink access detector: build and test entry points
BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
export TMPDIR ?= /tmp

.PHONY: all test full model clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
