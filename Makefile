# Uplink access detector: build and test entry points
BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
export TMPDIR ?= /tmp

# Runs check command $(1) into file $(2) and keeps its exit status for the grep lines that judge
# it: prints the file with each line prefixed by "$(3): " and passed through filter $(4), then
# adds "$(3): exit N" to the file
define keep_status
status=0; $(1) > $(2) || status=$$?; sed "s/^/$(3): /" $(2) $(4); echo "$(3): exit $$status" >> $(2)
endef

.PHONY: all test full model clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
