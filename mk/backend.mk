# Clock tree, routing, final database, GDS and views

.PHONY: band-cts band-grt band-route band-eco band-final band-views top-cts top-grt top-route top-eco top-final

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MEMORY_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
# The memories' GDS holds empty placeholder cells of their bit kit
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

band-cts: $(BAND)/5_cts.odb
band-grt: $(BAND)/5_grt.odb
band-route: $(BAND)/5_route.odb
band-eco: $(BAND)/5_eco.odb
band-final: $(BAND)/6_final.gds
band-views: $(BAND)/sfc_band.lef

top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/5_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.gds

# ECO rounds. The top's first round leaves setup misses that its view, with estimates on the changed nets, doesn't
# show, so a second round repairs them on that database's own extraction. The partition repairs setup in its ECO
# too, in the same two rounds.
ECO_ROUNDS_retezat_sfc := 2
ECO_ROUNDS_sfc_band := 2

# Stages after placement in openroad, one database a stage; the GDS by KLayout from the final DEF
define backend
$(1)/stamps/cts: $(1)/stamps/place FORCE
	@$(STAMP) $$@ $(1)/stamps/place flow/common/stage.tcl flow/common/cts.tcl $(wildcard flow/$(2)/clock_tree.tcl)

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

$(1)/stamps/eco: $(1)/stamps/route FORCE
	@$(STAMP) $$@ $(1)/stamps/route flow/common/eco.tcl $(if $(ECO_ROUNDS_$(2)),ECO_ROUNDS=$(ECO_ROUNDS_$(2)))

# The ECO repairs on sign-off's own extraction of the routed database. A level with ECO_ROUNDS_<level> = 2 gets a
# second round on sign-off's extraction of the first round's routed database (5_eco_1), since the first round
# sees the nets that it adds or changes only by placement estimates.
$(1)/5_eco.odb: $(1)/stamps/eco $(1)/5_route.odb
	signoff run signoff/$(2).toml --only parasitics --out $(1)/eco_signoff -D build=$(BUILD) -D final=5_route \
	  -j $(NUM_CORES) > $(1)/5_eco_signoff.log 2>&1 || (tail -20 $(1)/5_eco_signoff.log; false)
ifeq ($(ECO_ROUNDS_$(2)),2)
	LEVEL=$(2) BUILD_DIR=$(1) ECO_PARASITICS=$(1)/eco_signoff/parasitics ECO_OUTPUT=5_eco_1 $(OPENROAD) \
	  -log $(1)/5_eco_1.log flow/common/eco.tcl
	signoff run signoff/$(2).toml --only parasitics --out $(1)/eco_signoff_2 -D build=$(BUILD) -D final=5_eco_1 \
	  -j $(NUM_CORES) > $(1)/5_eco_signoff_2.log 2>&1 || (tail -20 $(1)/5_eco_signoff_2.log; false)
	LEVEL=$(2) BUILD_DIR=$(1) ECO_PARASITICS=$(1)/eco_signoff_2/parasitics ECO_INPUT=5_eco_1 $(OPENROAD) \
	  -log $(1)/5_eco.log flow/common/eco.tcl
else
	LEVEL=$(2) BUILD_DIR=$(1) ECO_PARASITICS=$(1)/eco_signoff/parasitics $(OPENROAD) -log $(1)/5_eco.log \
	  flow/common/eco.tcl
endif

$(1)/stamps/final: $(1)/stamps/eco FORCE
	@$(STAMP) $$@ $(1)/stamps/eco flow/common/final.tcl

$(1)/6_final.odb: $(1)/stamps/final $(1)/5_eco.odb
	LEVEL=$(2) BUILD_DIR=$(1) $(OPENROAD) -log $(1)/6_final.log flow/common/final.tcl

# The stamp hashes the LEFs and GDS that the stream reads, the partition's among them, so they must exist before it is
# written. Hashed while missing, they would change the top's stamp later and stream the GDS again after sign-off.
$(1)/stamps/gds: $(1)/stamps/final $(3) $(4) FORCE
	@$(STAMP) $$@ $(1)/stamps/final $(3) $(4)

# The technology file names its LEFs relative to the DEF's folder; streamed from elsewhere, the GDS loses its vias
$(1)/6_final.gds: $(1)/stamps/gds $(1)/6_final.odb $(4)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(4)" -rd seal_file= -rd out_file=$(1)/6_final.tmp.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1 || (tail -20 $(1)/6_final_gds.log; false)
	mv $(1)/6_final.tmp.gds $$@
endef

BAND_GDS := $(KIT_GDS) $(addprefix $(MEMORY_GDS)/,RM_IHPSG13_2P_256x32_c2_bm_bist.gds RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	RM_IHPSG13_1P_256x64_c2_bm_bist.gds)
TOP_GDS := $(KIT_GDS) $(MEMORY_GDS)/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(BAND)/6_final.gds

$(eval $(call backend,$(BAND),sfc_band,$(BAND_LEFS),$(BAND_GDS)))
$(eval $(call backend,$(TOP),retezat_sfc,$(TOP_LEFS),$(TOP_GDS)))

# Partition views for the top from the routed partition: LEF and one timing model a corner, each corner in a
# session of its own, since with several corners loaded every model gets the slow corner's clock to output
$(BAND)/stamps/abstract: $(BAND)/stamps/final FORCE
	@$(STAMP) $@ $(BAND)/stamps/final flow/sfc_band/abstract.tcl

$(BAND)/sfc_band.lef: $(BAND)/stamps/abstract $(BAND)/6_final.odb
	CORNER=slow LEVEL=sfc_band BUILD_DIR=$(BAND) $(OPENROAD) -log $(BAND)/6_views_slow.log flow/sfc_band/abstract.tcl
	CORNER=typ LEVEL=sfc_band BUILD_DIR=$(BAND) $(OPENROAD) -log $(BAND)/6_views_typ.log flow/sfc_band/abstract.tcl
	CORNER=fast LEVEL=sfc_band BUILD_DIR=$(BAND) $(OPENROAD) -log $(BAND)/6_views_fast.log flow/sfc_band/abstract.tcl
