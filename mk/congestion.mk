# Congestion map of a level's global route

.PHONY: congestion-map congestion-map-case

CONGESTION_LEVEL ?= retezat_sfc
CONGESTION_GUIDE ?= $(BUILD)/$(CONGESTION_LEVEL)/5_grt.guide
CONGESTION_ODB ?= $(BUILD)/$(CONGESTION_LEVEL)/5_grt.odb
CONGESTION_REPORT ?= $(wildcard $(BUILD)/$(CONGESTION_LEVEL)/reports/5_grt_congestion.rpt)
CONGESTION_PNG ?= runs/$(CONGESTION_LEVEL)_congestion.png
CONGESTION_RUN ?=
CONGESTION_WORK ?= $(BUILD)/congestion
CONGESTION_DEMAND ?= edges
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

congestion-map:
	$(PYTHON) flow/common/congestion_map.py --guide $(CONGESTION_GUIDE) --odb $(CONGESTION_ODB) \
	  --settings flow/$(CONGESTION_LEVEL)/settings.tcl --tech-lef $(TECH_LEF) --work $(CONGESTION_WORK) \
	  --demand $(CONGESTION_DEMAND) $(if $(CONGESTION_REPORT),--report $(CONGESTION_REPORT)) \
	  $(if $(CONGESTION_RUN),--run $(CONGESTION_RUN)) --out $(CONGESTION_PNG)

# A guide line of four fields, a layer the tech LEF lacks, an empty file and a missing one must each stop the map
# before the database is read, with their own message
CONGESTION_CASES := bad_line:line+9+cannot+be+parsed unknown_layer:names+layer+Metal6 empty:is+empty \
	missing:missing+guide+file

congestion-map-case:
	@mkdir -p $(CONGESTION_WORK)
	@for item in $(CONGESTION_CASES); do \
	  name=$${item%%:*}; expected=$$(echo $${item#*:} | tr + ' '); log=$(CONGESTION_WORK)/case_$$name.log; \
	  if $(PYTHON) flow/common/congestion_map.py --guide tests/cases/congestion_$$name.guide \
	    --odb $(CONGESTION_ODB) --settings flow/retezat_sfc/settings.tcl --tech-lef $(TECH_LEF) \
	    --work $(CONGESTION_WORK)/case_$$name --out $(CONGESTION_WORK)/case_$$name.png > $$log 2>&1; then \
	    echo "congestion-map-case: $$name was drawn"; exit 1; \
	  elif grep -q "FAIL.*$$expected" $$log; then \
	    echo "congestion-map-case: $$name failed as it should: $$(grep -m1 FAIL $$log | cut -c1-150)"; \
	  else \
	    echo "congestion-map-case: $$name failed for another reason"; tail -5 $$log; exit 1; \
	  fi; \
	done
