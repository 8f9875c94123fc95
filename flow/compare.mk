# Revision comparison and utilization, run from the project's root

# Final layouts of the base and the drop revision, built from one floorplan
COMPARE_BASE_DEF ?= $(PNR_HOME)/results/ihp-sg13g2/bulawayo_wdf/e$(ENGINES)/6_final.def
COMPARE_DROP_DEF ?= $(PNR_HOME)/results/ihp-sg13g2/bulawayo_wdf/e$(ENGINES)_drop/6_final.def
COMPARE_DIR ?= build/compare

.PHONY: compare-revisions compare-pins compare-grid utilization

# Both comparisons run before either failure is reported.
compare-revisions:
	mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/compare_pins.py $(COMPARE_BASE_DEF) $(COMPARE_DROP_DEF) --report $(COMPARE_DIR)/pins.txt; \
	pins=$$?; \
	$(PYTHON) scripts/compare_grid.py $(COMPARE_BASE_DEF) $(COMPARE_DROP_DEF) $(foreach f,$(PNR_LEFS),--lef $(f)) \
	  --report $(COMPARE_DIR)/grid.txt; \
	grid=$$?; \
	test $$pins -eq 0 && test $$grid -eq 0

compare-pins:
	mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/compare_pins.py $(COMPARE_BASE_DEF) $(COMPARE_DROP_DEF) --report $(COMPARE_DIR)/pins.txt

compare-grid:
	mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/compare_grid.py $(COMPARE_BASE_DEF) $(COMPARE_DROP_DEF) $(foreach f,$(PNR_LEFS),--lef $(f)) \
	  --report $(COMPARE_DIR)/grid.txt

# Utilization of one layout stage of PNR_VARIANT, such as UTILIZATION_STAGE=3_place
UTILIZATION_STAGE ?= 6_final

utilization:
	mkdir -p $(PNR_REPORTS)
	$(PYTHON) scripts/utilization.py $(PNR_RESULTS)/$(UTILIZATION_STAGE).def $(foreach f,$(PNR_LEFS),--lef $(f)) \
	  > $(PNR_REPORTS)/$(UTILIZATION_STAGE)_utilization.txt; \
	status=$$?; cat $(PNR_REPORTS)/$(UTILIZATION_STAGE)_utilization.txt; exit $$status
