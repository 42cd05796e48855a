# Link receivers, speed bridges, CDC FIFO and technology wrappers
LINK_BUILD := $(BUILD)/link

.PHONY: tech-synth

# Each ECP5 wrapper must map onto its primitive
tech-synth:
	mkdir -p $(LINK_BUILD)/tech
	set -e; for check in \
	  "tech_ram_dp:-G DEPTH=1024 -G WIDTH=18:DP16KD" \
	  "tech_ram_sdp:-G DEPTH=512 -G WIDTH=36:DP16KD" \
	  "tech_lutram:-G DEPTH=16 -G WIDTH=33:TRELLIS_DPR16X4" \
	  "tech_iddr::IDDRX1F" \
	  "tech_divider::CCU2C"; do \
	  module=$${check%%:*}; rest=$${check#*:}; params=$${rest%%:*}; cell=$${rest#*:}; \
	  $(YOSYS) -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $$params rtl/tech/ecp5/$$module.sv --top $$module; \
	    synth_ecp5 -top $$module -nowidelut; tee -q -o $(LINK_BUILD)/tech/$$module.stat stat"; \
	  grep -Eq "^ +[0-9]+ +$$cell$$" $(LINK_BUILD)/tech/$$module.stat \
	    || { echo "tech-synth: $$module did not map to $$cell"; exit 1; }; \
	  echo "tech-synth: $$module maps to $$cell"; \
	done

# Murphi model of the CDC FIFO reset handshake, outside CI
.PHONY: model link-model
model: link-model

link-model:
	mkdir -p $(LINK_BUILD)/formal
	rumur --threads 2 formal/cdc_fifo.m --output $(LINK_BUILD)/formal/cdc_fifo.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $(LINK_BUILD)/formal/cdc_fifo $(LINK_BUILD)/formal/cdc_fifo.c -lpthread
	timeout 300 $(LINK_BUILD)/formal/cdc_fifo > $(LINK_BUILD)/formal/cdc_fifo.log 2>&1 \
	  || { tail -40 $(LINK_BUILD)/formal/cdc_fifo.log; exit 1; }
	grep -q "No error found" $(LINK_BUILD)/formal/cdc_fifo.log
	grep -E "states, .* rules fired" $(LINK_BUILD)/formal/cdc_fifo.log
