# Flat timing, layout measurements and IR maps of the final levels

.PHONY: flat-timing flat-timing-case measure-layout ir-maps ir-maps-case

MEASURE := $(BUILD)/measure
FINAL ?= 6_final

# Flat timing: the top over four copies of the partition, each mode and corner in a session of its own.
# The SPEF paths may hold {corner} or {pvt}, for sign-off's extraction at each corner.
FLAT_TOP_NETLIST ?= $(TOP)/$(FINAL).v
FLAT_BAND_NETLIST ?= $(BAND)/$(FINAL).v
FLAT_TOP_SPEF ?= $(TOP)/$(FINAL).spef
FLAT_BAND_SPEF ?= $(BAND)/$(FINAL).spef
FLAT_MODES ?= func bandd_off shift
FLAT_CORNERS ?= slow fast
# The constraints: by default the committed SDC; after sign-off, the SDC that the top's sign-off wrote for each mode
# and corner (with {mode} and {pvt} in the path), in its units, so that the port budgets count from the same
# reference register as sign-off's
FLAT_SDC ?=
FLAT_SDC_UNITS ?=
FLAT_SDC_ARGS = $(if $(FLAT_SDC),--sdc '$(FLAT_SDC)') $(if $(FLAT_SDC_UNITS),--sdc-units '$(FLAT_SDC_UNITS)')

flat-timing:
	tests/flat_timing/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --band-netlist $(FLAT_BAND_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --band-spef '$(FLAT_BAND_SPEF)' --modes '$(FLAT_MODES)' \
	  --corners '$(FLAT_CORNERS)' --threads $(NUM_CORES) $(FLAT_SDC_ARGS) --out $(MEASURE)/flat_timing

# Two partition SPEFs that must stop the run: one with its nets named from the top (u_band_a/...), which the
# reader can't find, and one that holds only three port nets, so nearly every driver stays unannotated. With FLAT_SDC
# set, a third run reads that SDC without its units, so that its 10 fF port loads become 10 pF, and must stop.
FLAT_CASES := prefixed:net+u_band_a/clk+not+found partial:loaded+drivers+without+full+parasitics

flat-timing-case:
	@mkdir -p $(MEASURE)
	@$(PYTHON) tests/cases/flat_timing_band_cases.py $(MEASURE)/flat_timing_cases
	@for item in $(FLAT_CASES); do \
	  name=$${item%%:*}; expected=$$(echo $${item#*:} | tr + ' '); log=$(MEASURE)/flat_timing_case_$$name.log; \
	  if tests/flat_timing/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --band-netlist $(FLAT_BAND_NETLIST) \
	    --top-spef '$(FLAT_TOP_SPEF)' --band-spef $(MEASURE)/flat_timing_cases/flat_timing_band_$$name.spef --modes func \
	    --corners slow --threads $(NUM_CORES) --out $(MEASURE)/flat_timing_case_$$name > $$log 2>&1; then \
	    echo "flat-timing-case: $$name was accepted"; exit 1; \
	  elif grep -q "FAIL.*$$expected" $$log; then \
	    echo "flat-timing-case: $$name failed as it should: $$(grep -m1 'flat_timing: FAIL' $$log | cut -c1-150)"; \
	  else \
	    echo "flat-timing-case: $$name failed for another reason"; tail -5 $$log; exit 1; \
	  fi; \
	done
	@if [ -n "$(FLAT_SDC)" ]; then \
	  log=$(MEASURE)/flat_timing_case_units.log; \
	  if tests/flat_timing/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --band-netlist $(FLAT_BAND_NETLIST) \
	    --top-spef '$(FLAT_TOP_SPEF)' --band-spef '$(FLAT_BAND_SPEF)' --modes func --corners slow \
	    --threads $(NUM_CORES) --sdc '$(FLAT_SDC)' --out $(MEASURE)/flat_timing_case_units > $$log 2>&1; then \
	    echo "flat-timing-case: units: sign-off's SDC read in the library's units was accepted"; exit 1; \
	  elif grep -q "FAIL.*the SDC's units are not those read" $$log; then \
	    echo "flat-timing-case: units failed as it should: $$(grep -m1 'flat_timing: FAIL' $$log | cut -c1-150)"; \
	  else \
	    echo "flat-timing-case: units failed for another reason"; tail -5 $$log; exit 1; \
	  fi; \
	fi

# Layout figures of each level; the top's chain lengths add the partition's
MEASURE_BAND_SPEF ?= $(BAND)/$(FINAL).spef
MEASURE_TOP_SPEF ?= $(TOP)/$(FINAL).spef

measure-layout:
	mkdir -p $(MEASURE)
	DB=$(BAND)/$(FINAL).odb OUT=$(MEASURE)/layout_sfc_band.md SPEF='$(MEASURE_BAND_SPEF)' \
	  $(OPENROAD) -log $(MEASURE)/layout_sfc_band.log tests/measure_layout.tcl
	DB=$(TOP)/$(FINAL).odb OUT=$(MEASURE)/layout_retezat_sfc.md SPEF='$(MEASURE_TOP_SPEF)' PARTITION_LIBS=$(BAND) \
	  PARTITION_TABLE=$(MEASURE)/layout_sfc_band.md $(OPENROAD) -log $(MEASURE)/layout_retezat_sfc.log tests/measure_layout.tcl

# IR maps from sign-off's ir check, one picture a supply net; IR_RUN is the --out folder of that signoff run
IR_LEVEL ?= sfc_band
IR_RUN ?= $(BUILD)/signoff/$(IR_LEVEL)
IR_DEF ?= $(BUILD)/$(IR_LEVEL)/$(FINAL).def
IR_NETS_sfc_band := VDD VSS
IR_NETS_retezat_sfc := VDD VDD_D VSS
IR_NETS ?= $(IR_NETS_$(IR_LEVEL))

ir-maps:
	$(PYTHON) tests/ir_maps.py --run $(IR_RUN) --def $(IR_DEF) --nets '$(IR_NETS)' --out $(MEASURE)/ir_$(IR_LEVEL)

# An empty and a header-only voltage file must each stop the maps with their own message
IR_CASES := VDD:is+empty VSS:has+a+header+and+no+rows

ir-maps-case:
	@mkdir -p $(MEASURE)
	@for item in $(IR_CASES); do \
	  net=$${item%%:*}; expected=$$(echo $${item#*:} | tr + ' '); log=$(MEASURE)/ir_maps_case_$$net.log; \
	  if $(PYTHON) tests/ir_maps.py --run tests/cases/ir_maps_empty_run --die 0,0,100,100 --nets $$net \
	    --supply $$net=1.2 --out $(MEASURE)/ir_maps_case > $$log 2>&1; then \
	    echo "ir-maps-case: $$net was drawn from an empty file"; exit 1; \
	  elif grep -q "FAIL.*$$expected" $$log; then \
	    echo "ir-maps-case: $$net failed as it should: $$(grep -m1 FAIL $$log)"; \
	  else \
	    echo "ir-maps-case: $$net failed for another reason"; tail -5 $$log; exit 1; \
	  fi; \
	done
