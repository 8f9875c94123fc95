# Hand-off views of one revision, from its final layout, run from the project's root.
# REVISION=drop (or PNR_VARIANT=e3_drop) builds the drop revision's.

ifeq ($(origin REVISION),undefined)
REVISION := $(if $(filter command line,$(origin PNR_VARIANT)),$(if $(filter %_drop,$(PNR_VARIANT)),drop,base),base)
endif
HANDOFF_VARIANT ?= $(if $(filter command line,$(origin PNR_VARIANT)),$(PNR_VARIANT),e$(ENGINES)$(if $(filter drop,$(REVISION)),_drop))
HANDOFF_RESULTS = $(PNR_HOME)/results/ihp-sg13g2/bulawayo_wdf/$(HANDOFF_VARIANT)
HANDOFF_FLOORPLAN = $(PNR_HOME)/$(HANDOFF_VARIANT)/floorplan/floorplan.json
HANDOFF_BUILD = $(abspath build/handoff/$(REVISION))
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_COMMITTED = handoff/$(REVISION)
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Corner RC: the final stage's extraction by sign-off's extractor, nominal
# for the typical corner and with its capacitance scaled for the slow and fast
# corners (flow/extract_corners.tcl)
HANDOFF_SPEF = $(HANDOFF_RESULTS)/6_final_timing

# views that are committed, and the larger ones that the manifest lists
HANDOFF_COMMITTED_VIEWS = bulawayo_wdf.lef bulawayo_wdf_slow.lib bulawayo_wdf_fast.lib bulawayo_wdf.sdc
HANDOFF_LISTED_VIEWS = bulawayo_wdf.gds bulawayo_wdf.v bulawayo_wdf_supply.v \
  bulawayo_wdf_slow.spef bulawayo_wdf_typ.spef bulawayo_wdf_fast.spef

# Timing view of one corner, in a session with only that corner's libraries:
# $(call handoff_timing_view,CORNER,LIBS)
handoff_timing_view = LAYOUT_CORNER=$(1) LAYOUT_LIBS="$(2)" LAYOUT_ODB=$(HANDOFF_ODB) \
  LAYOUT_SDC=$(HANDOFF_WORK)/views.sdc LAYOUT_SPEF=$(HANDOFF_BUILD)/bulawayo_wdf_$(1).spef \
  LAYOUT_LIBERTY=$(HANDOFF_WORK)/$(1).lib \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/handoff_timing_view.tcl > $(HANDOFF_WORK)/$(1)_view.log

# Clock report of the final layout on one corner's SPEF: $(call handoff_clocks,CORNER,LIBS)
handoff_clocks = LAYOUT_CORNER=$(1) LAYOUT_LIBS="$(2)" LAYOUT_ODB=$(HANDOFF_ODB) LAYOUT_SDC=$(abspath $(PNR_SDC)) \
  LAYOUT_PARASITICS=spef LAYOUT_SPEF=$(HANDOFF_BUILD)/bulawayo_wdf_$(1).spef \
  LAYOUT_REPORT=$(HANDOFF_WORK)/clocks_$(1).rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/clock_report.tcl > $(HANDOFF_WORK)/clocks_$(1).log

# Port slacks of the layout at one corner under the block's constraints and
# under the top's SDC: $(call handoff_sdc_timing,CORNER,LIBS)
handoff_sdc_timing = for source in block:$(abspath $(PNR_SDC)) top:$(HANDOFF_BUILD)/bulawayo_wdf.sdc; do \
  LAYOUT_CORNER=$(1) LAYOUT_LIBS="$(2)" LAYOUT_ODB=$(HANDOFF_ODB) LAYOUT_SDC=$${source\#*:} \
  LAYOUT_SPEF=$(HANDOFF_BUILD)/bulawayo_wdf_$(1).spef LAYOUT_REPORT=$(HANDOFF_WORK)/sdc_$${source%%:*}_$(1).tsv \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/handoff_sdc_timing.tcl > $(HANDOFF_WORK)/sdc_$${source%%:*}_$(1).log \
  || exit 1; done

# Port timing of the layout and of its view at one corner: $(call handoff_port_timing,CORNER,LIBS)
handoff_port_timing = LAYOUT_CORNER=$(1) LAYOUT_LIBS="$(2)" LAYOUT_ODB=$(HANDOFF_ODB) \
  LAYOUT_SDC=$(HANDOFF_WORK)/check.sdc LAYOUT_SPEF=$(HANDOFF_BUILD)/bulawayo_wdf_$(1).spef \
  LAYOUT_REPORT=$(HANDOFF_WORK)/layout_ports_$(1).tsv \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/handoff_port_timing.tcl > $(HANDOFF_WORK)/layout_ports_$(1).log && \
  LAYOUT_CORNER=$(1) LAYOUT_VIEW=$(HANDOFF_BUILD)/bulawayo_wdf_$(1).lib \
  LAYOUT_LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_BUILD)/bulawayo_wdf.lef" LAYOUT_NETLIST=$(HANDOFF_BUILD)/bulawayo_wdf.v \
  LAYOUT_SDC=$(HANDOFF_WORK)/check.sdc LAYOUT_REPORT=$(HANDOFF_WORK)/view_ports_$(1).tsv \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/handoff_port_timing.tcl > $(HANDOFF_WORK)/view_ports_$(1).log

.PHONY: handoff handoff-check handoff-manifest handoff-update

handoff:
	test -n "$(REVISION)" && test -f $(HANDOFF_ODB) && test -f $(HANDOFF_RESULTS)/6_final.gds && test -f $(HANDOFF_FLOORPLAN)
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(HANDOFF_WORK)

	# constraints of the views: no input driving cells
	grep -v set_driving_cell $(PNR_SDC) > $(HANDOFF_WORK)/views.sdc

	# layout, abstract and netlists
	# (the GDS and SPEF views are copied with their time stamps blanked, so
	# that the manifest's checksums follow the layout alone)
	$(PYTHON) scripts/blank_timestamps.py gds $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_BUILD)/bulawayo_wdf.gds
	LAYOUT_ODB=$(HANDOFF_ODB) LAYOUT_LEF=$(HANDOFF_WORK)/abstract.lef \
	  LAYOUT_NETLIST=$(HANDOFF_BUILD)/bulawayo_wdf.v LAYOUT_SUPPLY_NETLIST=$(HANDOFF_BUILD)/bulawayo_wdf_supply.v \
	  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log
	$(PYTHON) scripts/lef_keepout.py $(HANDOFF_WORK)/abstract.lef --floorplan $(HANDOFF_FLOORPLAN) \
	  --out $(HANDOFF_BUILD)/bulawayo_wdf.lef

	# parasitics at each corner
	test -f $(HANDOFF_SPEF)_slow.spef && test -f $(HANDOFF_SPEF)_fast.spef
	$(PYTHON) scripts/blank_timestamps.py spef $(HANDOFF_SPEF).spef $(HANDOFF_BUILD)/bulawayo_wdf_typ.spef
	$(PYTHON) scripts/blank_timestamps.py spef $(HANDOFF_SPEF)_slow.spef $(HANDOFF_BUILD)/bulawayo_wdf_slow.spef
	$(PYTHON) scripts/blank_timestamps.py spef $(HANDOFF_SPEF)_fast.spef $(HANDOFF_BUILD)/bulawayo_wdf_fast.spef

	# timing views, one session a corner
	$(call handoff_timing_view,slow,$(PNR_SLOW_LIBS))
	$(call handoff_timing_view,fast,$(PNR_FAST_LIBS))
	for corner in slow fast; do \
	  sed '1s|^/\* generated-by:.*\*/$$|/* Generated by make handoff from the final layout (flow/handoff_timing_view.tcl) */|' \
	    $(HANDOFF_WORK)/$$corner.lib > $(HANDOFF_BUILD)/bulawayo_wdf_$$corner.lib || exit 1; \
	  grep -q '^/\* Generated by make handoff' $(HANDOFF_BUILD)/bulawayo_wdf_$$corner.lib \
	    || { echo "FAIL handoff: no header line in the $$corner view"; exit 1; }; \
	done

	# constraints for the top, with the insertion delays of the clock reports at each corner's RC
	$(call handoff_clocks,slow,$(PNR_SLOW_LIBS))
	$(call handoff_clocks,fast,$(PNR_FAST_LIBS))
	$(PYTHON) scripts/handoff_sdc.py $(PNR_SDC) --out $(HANDOFF_BUILD)/bulawayo_wdf.sdc \
	  --clock-report slow $(HANDOFF_WORK)/clocks_slow.rpt --clock-report fast $(HANDOFF_WORK)/clocks_fast.rpt

	cd $(HANDOFF_BUILD) && { \
	  echo "# Generated by make handoff: size in bytes, SHA-256 and name of each view of the $(REVISION) revision"; \
	  for view in $(HANDOFF_LISTED_VIEWS); do \
	    echo "$$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1) $$view"; \
	  done; } > MANIFEST
	cat $(HANDOFF_BUILD)/MANIFEST

# The LEF against the final DEF, the timing views and the top's SDC against
# the layout's own port timing, and the committed views and manifest against
# those just built
#
# The port comparison replaces the port budgets by delays of 0. The reset pins
# are left out of it: the block bounds them by set_max_delay with
# -ignore_clock_latency, which a view can't hold, so the two differ in kind.
handoff-check:
	test -f $(HANDOFF_BUILD)/MANIFEST
	grep -v -e set_driving_cell -e '^source ' -e at_mean_arrival -e set_input_delay -e set_output_delay \
	  $(PNR_SDC) > $(HANDOFF_WORK)/check.sdc
	$(PYTHON) scripts/check_abstract.py $(HANDOFF_BUILD)/bulawayo_wdf.lef --def $(HANDOFF_RESULTS)/6_final.def \
	  --floorplan $(HANDOFF_FLOORPLAN) | tee $(HANDOFF_WORK)/abstract_check.txt; test $${PIPESTATUS[0]} -eq 0
	$(call handoff_port_timing,slow,$(PNR_SLOW_LIBS))
	$(call handoff_port_timing,fast,$(PNR_FAST_LIBS))
	$(PYTHON) scripts/compare_port_timing.py --report $(HANDOFF_WORK)/port_timing.txt --skip core_rst_n --skip fabric_rst_n \
	  --corner slow $(HANDOFF_WORK)/view_ports_slow.tsv $(HANDOFF_WORK)/layout_ports_slow.tsv \
	  --corner fast $(HANDOFF_WORK)/view_ports_fast.tsv $(HANDOFF_WORK)/layout_ports_fast.tsv
	$(call handoff_sdc_timing,slow,$(PNR_SLOW_LIBS))
	$(call handoff_sdc_timing,fast,$(PNR_FAST_LIBS))
	$(PYTHON) scripts/compare_sdc_timing.py \
	  --corner slow $(HANDOFF_WORK)/sdc_block_slow.tsv $(HANDOFF_WORK)/sdc_top_slow.tsv \
	  --corner fast $(HANDOFF_WORK)/sdc_block_fast.tsv $(HANDOFF_WORK)/sdc_top_fast.tsv \
	  | tee $(HANDOFF_WORK)/sdc_timing.txt; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory handoff-manifest REVISION=$(REVISION) HANDOFF_VARIANT=$(HANDOFF_VARIANT)

# fails when a built view differs from the committed one or from the manifest
handoff-manifest:
	@status=0; \
	for view in $(HANDOFF_COMMITTED_VIEWS) MANIFEST; do \
	  cmp -s $(HANDOFF_BUILD)/$$view $(HANDOFF_COMMITTED)/$$view \
	    || { echo "FAIL handoff-manifest: $(HANDOFF_COMMITTED)/$$view differs from the view just built"; status=1; }; \
	done; \
	cd $(HANDOFF_BUILD) && while read -r size sum view; do \
	  test "$$size" = "#" && continue; \
	  test "$$(stat -c %s $$view 2>/dev/null) $$(sha256sum $$view 2>/dev/null | cut -d' ' -f1)" = "$$size $$sum" \
	    || { echo "FAIL handoff-manifest: $$view differs from the manifest"; status=1; }; \
	done < $(abspath $(HANDOFF_COMMITTED))/MANIFEST; \
	test $$status -eq 0 && echo "PASS handoff-manifest: $(REVISION) views equal $(HANDOFF_COMMITTED)"

# Replaces the committed views and manifest with those just built
handoff-update:
	test -f $(HANDOFF_BUILD)/MANIFEST
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_COMMITTED_VIEWS) MANIFEST) $(HANDOFF_COMMITTED)/
