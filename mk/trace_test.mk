# Trace path unit testbench: core side, SDRAM side and the SDRAM model
TRACE_TB_BUILD := $(BUILD)/trace-tb
TRACE_TB_JOBS ?= 3
# Core clock of every trace bench (56.32 MHz, 44 cycles per chip)
TRACE_CORE_MHZ ?= 56.32
TRACE_TB_RTL := rtl/pkg/uad_pkg.sv $(sort $(wildcard rtl/tech/generic/*.sv)) rtl/link/uad_cdc_handshake.sv \
	rtl/link/uad_cdc_fifo.sv $(sort $(wildcard rtl/trace/*.sv)) $(sort $(wildcard rtl/sdram/*.sv)) \
	tb/unit/trace/tb_trace_top.sv
TRACE_TB_CPP := tb/unit/trace/tb_trace.cpp tb/unit/trace/bench.cpp tb/unit/trace/capture.cpp tb/common/sdram_model.cpp
TRACE_TB_HEADERS := $(wildcard tb/unit/trace/*.h) tb/common/sdram_model.h tb/top/clocks.h

# Every case of the short run; wrong_phase captures DQ half a cycle late and must see bad words
TRACE_TB_CASES := raw raw_slow unlocked ring_wrap full_memory trigger_detection trigger_link_fault \
	trigger_lock_loss second_trigger abort read_refused probe probe_reports probe_lanes probe_lanes_stall probe_events loss \
	wrong_phase reset_sdram_capture reset_sdram_read reset_usb_read reset_core_capture reset_core_probe status_first_arm status_sdram_reset \
	status_core_reset status_arm_phase status_reset_arm_waiting arm_during_read status_command_count

.PHONY: trace-build trace-test trace-full trace-faults

$(TRACE_TB_BUILD)/obj/tb_trace: $(TRACE_TB_RTL) $(TRACE_TB_CPP) $(TRACE_TB_HEADERS) tb/unit/trace/public.vlt
	@mkdir -p $(TRACE_TB_BUILD)
	$(VERILATOR) --cc --exe --build --flatten --top-module tb_trace_top -Wno-fatal -Wno-lint -Wno-style -Werror-SELRANGE \
	  --x-assign unique --x-initial unique \
	  --build-jobs $(TRACE_TB_JOBS) -j $(TRACE_TB_JOBS) -Mdir $(TRACE_TB_BUILD)/obj -o tb_trace \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/top -I$(CURDIR)/tb/common -I$(CURDIR)/tb/unit/trace" \
	  tb/unit/trace/public.vlt $(TRACE_TB_RTL) $(addprefix $(CURDIR)/,$(TRACE_TB_CPP)) \
	  > $(TRACE_TB_BUILD)/build.log 2>&1 || { tail -40 $(TRACE_TB_BUILD)/build.log; exit 1; }

trace-build: $(TRACE_TB_BUILD)/obj/tb_trace

# Every case runs even after a failure, and each must print its PASS line
trace-test: trace-build
	@mkdir -p $(TRACE_TB_BUILD)/runs
	@printf '%s\n' $(TRACE_TB_CASES) | xargs -P $(TRACE_TB_JOBS) -I{} sh -c \
	  'extra=; [ {} = wrong_phase ] && extra=--capture-shift-ns=5; \
	   timeout 600 $(TRACE_TB_BUILD)/obj/tb_trace --case={} --core-mhz=$(TRACE_CORE_MHZ) $$extra > $(TRACE_TB_BUILD)/runs/{}.log 2>&1; \
	   echo $$? > $(TRACE_TB_BUILD)/runs/{}.rc'
	@passed=0; failed=0; for name in $(TRACE_TB_CASES); do \
	  line=$$(grep "^trace: $$name " $(TRACE_TB_BUILD)/runs/$$name.log | tail -1); \
	  if [ "$$(cat $(TRACE_TB_BUILD)/runs/$$name.rc)" = 0 ] && echo "$$line" | grep -q " PASS"; then \
	    passed=$$((passed + 1)); echo "$$line"; \
	  else \
	    failed=$$((failed + 1)); echo "trace: $$name FAIL (exit $$(cat $(TRACE_TB_BUILD)/runs/$$name.rc))"; \
	    grep "FAIL" $(TRACE_TB_BUILD)/runs/$$name.log | head -4; \
	  fi; \
	done; echo "trace-test: $$passed passed, $$failed failed"; test $$failed -eq 0

# 100 ms of raw capture at the full link rate, outside CI
trace-full: trace-build
	@mkdir -p $(TRACE_TB_BUILD)/runs
	$(TRACE_TB_BUILD)/obj/tb_trace --case=raw --ms=100 --core-mhz=$(TRACE_CORE_MHZ) | tee $(TRACE_TB_BUILD)/runs/raw_full.log
	grep -q "^trace: raw PASS" $(TRACE_TB_BUILD)/runs/raw_full.log

# Each planted fault must make its case fail (outside CI)
trace-faults:
	$(PYTHON) tb/unit/trace/plant_faults.py --build $(TRACE_TB_BUILD)/faults --verilator $(VERILATOR) --jobs $(TRACE_TB_JOBS) \
	  --core-mhz $(TRACE_CORE_MHZ)

