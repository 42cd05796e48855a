# Four-state run of the whole core with Icarus, from power-up through one processed subframe
XSTATE_BUILD := $(BUILD)/xstate
XSTATE_FILES := rtl/pkg/uad_pkg.sv $(sort $(wildcard rtl/tech/generic/*.sv)) \
	$(filter-out rtl/pkg/uad_pkg.sv rtl/tech/%, $(sort $(shell find rtl -name '*.sv')))
XSTATE_TB := tb/xstate/link_serializer.sv tb/xstate/ft245_host.sv tb/xstate/tb_core_xstate.sv
XSTATE_PLANTED ?= rtl/regs/uad_regfile.sv:irq
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: xstate xstate-subframe xstate-planted

# $(1) run name, $(2) extra options of prepare_rtl.py, $(3) plusargs of the run
define xstate_run
	rm -rf $(XSTATE_BUILD)/$(1) && mkdir -p $(XSTATE_BUILD)/$(1)/rtl
	$(PYTHON) tb/unit/chan/flatten_coeffs.py rtl/chan/uad_chan_coeffs.svh $(XSTATE_BUILD)/$(1)/uad_chan_coeffs_flat.svh
	$(PYTHON) tb/xstate/prepare_rtl.py --out $(XSTATE_BUILD)/$(1)/rtl --list $(XSTATE_BUILD)/$(1)/registers.txt \
	  $(2) $(XSTATE_FILES)
	$(IVERILOG) -g2012 -DUAD_CHAN_COEFF_FLAT -I$(XSTATE_BUILD)/$(1) -Irtl/chan -o $(XSTATE_BUILD)/$(1)/xstate.vvp \
	  -s tb_core_xstate $(addprefix $(XSTATE_BUILD)/$(1)/rtl/,$(subst /,_,$(XSTATE_FILES))) $(XSTATE_TB) \
	  > $(XSTATE_BUILD)/$(1)/compile.log 2>&1 || { grep -v "sorry:" $(XSTATE_BUILD)/$(1)/compile.log | head -40; exit 1; }
	timeout 1800 $(VVP) -n $(XSTATE_BUILD)/$(1)/xstate.vvp $(3) > $(XSTATE_BUILD)/$(1)/run.log 2>&1 \
	  || { tail -20 $(XSTATE_BUILD)/$(1)/run.log; exit 1; }
	grep -v "^xstate: state register\|^xstate: status register" $(XSTATE_BUILD)/$(1)/run.log | grep -v " ps read \| ps write " \
	  | head -40
endef

# CI stops 20 us after the first subframe start; the full-size target runs on through one
# processed subframe and its report, which takes about 14 minutes
xstate:
	$(call xstate_run,core,,+first_subframe_only)
	grep -q "^xstate: PASSED" $(XSTATE_BUILD)/core/run.log

xstate-subframe:
	$(call xstate_run,subframe)
	grep -q "^xstate: PASSED" $(XSTATE_BUILD)/subframe/run.log

# The same run with the reset of one control flop removed must fail. It stops 20 us after the
# first subframe start, long after the planted flop has shown up.
xstate-planted:
	$(call xstate_run,planted,--planted $(XSTATE_PLANTED),+first_subframe_only)
	grep -q "^FAIL xstate .*\.$(lastword $(subst :, ,$(XSTATE_PLANTED))) = " $(XSTATE_BUILD)/planted/run.log \
	  && grep -q "^xstate: FAILED" $(XSTATE_BUILD)/planted/run.log \
	  || { echo "xstate-planted: the planted flop without reset was not caught" >&2; exit 1; }
