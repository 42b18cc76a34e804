# Full build and sign-off of both levels

.PHONY: signoff signoff-band signoff-top signoff-scripts signoff-readouts signoff-antennas signoff-acceptance \
	signoff-handoff

# Further options of signoff run, such as --record to renew the levels' rows of runs/signoff.csv
SIGNOFF_FLAGS ?=
# Run name for the pictures' captions and the hand-off manifest
RUN ?= local

# Partition first, since the top reads its views and GDS
signoff-band: band-final band-views
	signoff run signoff/sfc_band.toml -D build=$(BUILD) --out $(BUILD)/signoff/sfc_band -j $(NUM_CORES) \
	  $(SIGNOFF_FLAGS)

# The top's levels and lvs checks read the partition's sign-off run, so within make signoff the top waits for it
signoff-top: top-final | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-band)
	signoff run signoff/retezat_sfc.toml -D build=$(BUILD) --out $(BUILD)/signoff/retezat_sfc -j $(NUM_CORES) \
	  $(SIGNOFF_FLAGS)

# The project's own checks on the final databases and netlists
signoff-scripts: top-final
	$(MAKE) --no-print-directory scan-shift-band BAND_ODB=$(BAND)/6_final.odb
	$(MAKE) --no-print-directory scan-shift-top BAND_ODB=$(BAND)/6_final.odb TOP_ODB=$(TOP)/6_final.odb
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory floorplan-check-case
	$(MAKE) --no-print-directory upf-check-cases

# Flat timing on sign-off's netlists, extraction and written constraints at each corner, with its failing cases,
# the layout figures on that extraction, and the IR maps of both levels from sign-off's ir check, so these follow
# both sign-off runs
SIGNED := $(BUILD)/signoff
signoff-readouts: signoff-band signoff-top
	$(MAKE) --no-print-directory flat-timing flat-timing-case FLAT_TOP_NETLIST=$(SIGNED)/retezat_sfc/layout/final.v \
	  FLAT_BAND_NETLIST=$(SIGNED)/sfc_band/layout/final.v FLAT_TOP_SPEF='$(SIGNED)/retezat_sfc/parasitics/{pvt}.spef' \
	  FLAT_BAND_SPEF='$(SIGNED)/sfc_band/parasitics/{pvt}.spef' \
	  FLAT_SDC='$(SIGNED)/retezat_sfc/timing/{mode}/{pvt}/effective.sdc' FLAT_SDC_UNITS='ns fF kohm'
	$(MAKE) --no-print-directory measure-layout MEASURE_TOP_SPEF='$(SIGNED)/retezat_sfc/parasitics/{pvt}.spef' \
	  MEASURE_BAND_SPEF='$(SIGNED)/sfc_band/parasitics/{pvt}.spef'
	$(MAKE) --no-print-directory ir-maps IR_LEVEL=sfc_band
	$(MAKE) --no-print-directory ir-maps IR_LEVEL=retezat_sfc
	$(MAKE) --no-print-directory congestion-map CONGESTION_RUN=$(RUN)
	$(MAKE) --no-print-directory pictures-final picture-layout
	$(MAKE) --no-print-directory clock-report-band
	$(MAKE) --no-print-directory clock-report-top
	$(MAKE) --no-print-directory clock-report-case

# The acceptance checks read sign-off's IR results and the IR maps, and run the band D power cycle and the domain
# audit on the final top
signoff-acceptance: signoff-readouts
	$(MAKE) --no-print-directory acceptance
	$(MAKE) --no-print-directory acceptance-cases

# Hand-off views of both levels, read back, once the IR maps and the domain audit's report exist. Run from a clean
# checkout, the commit checked out is the one the databases were built at.
signoff-handoff: signoff-scripts signoff-acceptance
	$(MAKE) --no-print-directory handoff BUILD_COMMIT=$$(git rev-parse --short HEAD)
	$(MAKE) --no-print-directory handoff-cases

# The stricter antenna deck on both levels' GDS, which sign-off does not run
signoff-antennas: band-final top-final
	$(MAKE) --no-print-directory antenna-strict

# Every level from the committed files to GDS, sign-off at both levels and the project's checks. Sign-off exits 0
# on SIGNOFF OPEN, when all that fails is listed, and 1 on SIGNOFF FAIL, which stops here; make -k runs the rest.
signoff: signoff-band signoff-top signoff-scripts signoff-readouts signoff-acceptance signoff-handoff signoff-antennas
