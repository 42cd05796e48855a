# Channelizer and window capture
CHAN_BUILD := $(BUILD)/chan
CHAN_RTL := rtl/chan/uad_chan_mixer.sv rtl/chan/uad_chan_filter.sv rtl/chan/uad_chan.sv
CHAN_TECH_GENERIC := rtl/tech/generic/tech_lutram.sv rtl/tech/generic/tech_ram_dp.sv
CHAN_TECH_ECP5 := rtl/tech/ecp5/tech_lutram.sv rtl/tech/ecp5/tech_ram_dp.sv

.PHONY: chan-lint

chan-lint:
	$(VERILATOR) --lint-only -Wall -Irtl/chan $(CHAN_TECH_GENERIC) $(CHAN_RTL) --top-module uad_chan
