# Clock tree and routing

.PHONY: band-cts band-grt band-route top-cts top-grt top-route

band-cts: $(BAND)/5_cts.odb
band-grt: $(BAND)/5_grt.odb
band-route: $(BAND)/5_route.odb

top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/5_grt.odb
top-route: $(TOP)/5_route.odb

# Stages after placement in openroad, one database a stage
define backend
$(1)/stamps/cts: $(1)/stamps/place FORCE
	@$(STAMP) $$@ $(1)/stamps/place flow/common/stage.tcl flow/common/cts.tcl

$(1)/5_cts.odb: $(1)/stamps/cts $(1)/4_place.odb
	LEVEL=$(2) BUILD_DIR=$(1) $(OPENROAD) -log $(1)/5_cts.log flow/common/cts.tcl

$(1)/stamps/grt: $(1)/stamps/cts FORCE
	@$(STAMP) $$@ $(1)/stamps/cts flow/common/grt.tcl

$(1)/5_grt.odb: $(1)/stamps/grt $(1)/5_cts.odb
	LEVEL=$(2) BUILD_DIR=$(1) $(OPENROAD) -log $(1)/5_grt.log flow/common/grt.tcl

$(1)/stamps/route: $(1)/stamps/grt FORCE
	@$(STAMP) $$@ $(1)/stamps/grt flow/common/route.tcl

$(1)/5_route.odb: $(1)/stamps/route $(1)/5_grt.odb
	LEVEL=$(2) BUILD_DIR=$(1) $(OPENROAD) -log $(1)/5_route.log flow/common/route.tcl

endef

$(eval $(call backend,$(BAND),sfc_band))
$(eval $(call backend,$(TOP),retezat_sfc))
