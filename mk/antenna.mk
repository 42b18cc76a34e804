# Stricter antenna check of each level's GDS (tests/antenna_strict), and its cases

.PHONY: antenna-strict antenna-strict-cases

ANTENNA_WORK := $(BUILD)/antenna
ANTENNA_BAND_GDS ?= $(BAND)/6_final.gds
ANTENNA_TOP_GDS ?= $(TOP)/6_final.gds
# The deck's tiling follows its thread count, so the count is fixed rather than taken from NUM_CORES
ANTENNA_THREADS := 8

# Both levels are run, and the target fails if either fails
antenna-strict:
	@status=0; \
	tests/antenna_strict/strict_antenna.sh --gds $(ANTENNA_BAND_GDS) --top sfc_band --out $(ANTENNA_WORK)/sfc_band \
	  --threads $(ANTENNA_THREADS) || status=1; \
	tests/antenna_strict/strict_antenna.sh --gds $(ANTENNA_TOP_GDS) --top retezat_sfc --out $(ANTENNA_WORK)/retezat_sfc \
	  --threads $(ANTENNA_THREADS) || status=1; \
	exit $$status

# A gate on a 300 um wire must fail with no diode and with a diode that only Metal5 joins, and pass with a diode
# joined below Metal4; a report that cannot be read must fail too
ANTENNA_CASES := $(ANTENNA_WORK)/cases
antenna-strict-cases:
	mkdir -p $(ANTENNA_CASES)
	for diode in 0 1 2; do \
	  klayout -zz -r tests/cases/antenna_long_wire.py -rd out=$(ANTENNA_CASES)/wire_$$diode.gds -rd diode=$$diode || exit 1; \
	done
	$(call expect_check_failure,tests/antenna_strict/strict_antenna.sh --gds $(ANTENNA_CASES)/wire_0.gds --top antenna_case \
	  --out $(ANTENNA_CASES)/wire_0 --threads 2,$(ANTENNA_CASES)/wire_0.log,gate without a diode,over a cumulative ratio of 220)
	$(call expect_check_failure,tests/antenna_strict/strict_antenna.sh --gds $(ANTENNA_CASES)/wire_2.gds --top antenna_case \
	  --out $(ANTENNA_CASES)/wire_2 --threads 2,$(ANTENNA_CASES)/wire_2.log,gate with a diode joined on Metal5,over a cumulative ratio of 220)
	tests/antenna_strict/strict_antenna.sh --gds $(ANTENNA_CASES)/wire_1.gds --top antenna_case --out $(ANTENNA_CASES)/wire_1 \
	  --threads 2 > $(ANTENNA_CASES)/wire_1.log 2>&1 || { tail -5 $(ANTENNA_CASES)/wire_1.log; exit 1; }
	@grep -q "strict_antenna: PASS" $(ANTENNA_CASES)/wire_1.log && echo "pass: gate with a diode joined on Metal1 passes"
	@printf '<?xml version="1.0"?>\n<report-database>\n' > $(ANTENNA_CASES)/truncated.lyrdb
	$(call expect_check_failure,$(PYTHON) tests/antenna_strict/summary.py $(ANTENNA_CASES)/truncated.lyrdb,$(ANTENNA_CASES)/truncated.log,truncated report,cannot read)
