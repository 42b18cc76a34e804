# Flat timing, layout measurements and IR maps of the final levels

.PHONY: flat-timing flat-timing-case measure-layout ir-maps

MEASURE := $(BUILD)/measure
FINAL ?= 6_final

# Flat timing: the top over four copies of the partition, each mode and corner in a session of its own.
# The SPEF paths may hold {corner}, for sign-off's extraction at each corner.
FLAT_TOP_NETLIST ?= $(TOP)/$(FINAL).v
FLAT_BAND_NETLIST ?= $(BAND)/$(FINAL).v
FLAT_TOP_SPEF ?= $(TOP)/$(FINAL).spef
FLAT_BAND_SPEF ?= $(BAND)/$(FINAL).spef
FLAT_MODES ?= func bandd_off shift
FLAT_CORNERS ?= slow fast

flat-timing:
	tests/flat_timing/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --band-netlist $(FLAT_BAND_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --band-spef '$(FLAT_BAND_SPEF)' --modes '$(FLAT_MODES)' \
	  --corners '$(FLAT_CORNERS)' --threads $(NUM_CORES) --out $(MEASURE)/flat_timing

# The partition's SPEF with its nets named from the top (u_band_a/...) must stop the run
flat-timing-case:
	@mkdir -p $(MEASURE)
	@if tests/flat_timing/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --band-netlist $(FLAT_BAND_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --band-spef tests/cases/flat_timing_band_prefixed.spef --modes func \
	  --corners slow --threads $(NUM_CORES) --out $(MEASURE)/flat_timing_case > $(MEASURE)/flat_timing_case.log 2>&1; \
	then echo "flat-timing-case: the prefixed SPEF was accepted"; false; \
	elif grep -q 'FAIL read_spef: .*net u_band_a/clk not found' $(MEASURE)/flat_timing_case.log; \
	then echo "flat-timing-case: failed as it should"; \
	else echo "flat-timing-case: failed for another reason"; tail -5 $(MEASURE)/flat_timing_case.log; false; fi

# Layout figures of each level; the top's chain lengths add the partition's
MEASURE_BAND_SPEF ?= $(BAND)/$(FINAL).spef
MEASURE_TOP_SPEF ?= $(TOP)/$(FINAL).spef

measure-layout:
	mkdir -p $(MEASURE)
	DB=$(BAND)/$(FINAL).odb OUT=$(MEASURE)/layout_sfc_band.md SPEF='$(MEASURE_BAND_SPEF)' \
	  $(OPENROAD) -log $(MEASURE)/layout_sfc_band.log tests/measure_layout.tcl
	DB=$(TOP)/$(FINAL).odb OUT=$(MEASURE)/layout_retezat_sfc.md SPEF='$(MEASURE_TOP_SPEF)' PARTITION_LIBS=$(BAND) \
	  PARTITION_TABLE=$(MEASURE)/layout_sfc_band.md $(OPENROAD) -log $(MEASURE)/layout_retezat_sfc.log tests/measure_layout.tcl

# IR maps from sign-off's ir check, one picture a supply net; IR_RUN is the folder of a signoff run
IR_RUN ?= $(BUILD)/signoff/sfc_band
IR_DEF ?= $(BAND)/$(FINAL).def

ir-maps:
	$(PYTHON) tests/ir_maps.py --run $(IR_RUN) --def $(IR_DEF) --out $(MEASURE)/ir_maps
