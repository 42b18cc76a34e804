# Four-state simulations in Icarus

NETLIST ?= $(TOP)/1_synth.v
FOURSTATE_CASES ?= request loss

.PHONY: fourstate-rtl fourstate-bandd fourstate-fail-cases

fourstate-rtl:
	tests/fourstate/run_rtl.sh

fourstate-bandd:
	tests/fourstate/run_bandd.sh $(NETLIST) $(FOURSTATE_CASES)

# Run a check on a failing case: it must fail, and with the expected error
define expect_fourstate_failure
	@mkdir -p $(BUILD)/fourstate
	@echo "failing case $(1)"
	@if $(2) > $(BUILD)/fourstate/$(1).txt 2>&1; then echo "$(1): the check passed"; exit 1; fi
	@grep -E -- '$(3)' $(BUILD)/fourstate/$(1).txt || (echo "$(1): failed without '$(3)'"; exit 1)
endef

fourstate-fail-cases:
	$(call expect_fourstate_failure,pwr_d_en_unreset,tests/fourstate/run_rtl.sh --patch rtl/bandd_sequencer.sv \
	  tests/cases/fourstate_pwr_d_en_unreset.sed,pwr_d_en +X/Z first)
	$(call expect_fourstate_failure,clamp_bypass,tests/fourstate/run_bandd.sh --patch tests/cases/fourstate_clamp_bypass.sed \
	  $(NETLIST) request,state bit went X: u_output)
	$(call expect_fourstate_failure,hold_bypass,tests/fourstate/run_bandd.sh --patch tests/cases/fourstate_hold_bypass.sed \
	  $(NETLIST) request,band D smp_valid reads 1 while off)
