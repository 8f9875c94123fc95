# Layout: floorplan and placement, run from the project's root

-include tools/pnr.mk

ENGINES ?= 3
PDK_ROOT ?= /opt/pdk
PNR_DIR ?= build/pnr
# REVISION=drop lays out the drop revision from the same floorplan and pins
REVISION ?= base
PNR_VARIANT ?= e$(ENGINES)$(if $(filter drop,$(REVISION)),_drop)
PNR_NETLIST ?= $(SYNTH_DIR)/bulawayo_wdf.v
PNR_SDC ?= constraints/bulawayo_wdf_func.sdc
LAYOUT_EXE ?= $(shell command -v openroad)
VIEWER_EXE ?= $(shell command -v openroad)
PYTHON ?= python3

# Capacitance of each corner's parasitics over the nominal extraction: the
# slow corner at maximum and the fast corner at minimum RC, as sign-off
# extracts them (runs/timing_correlation.rst)
export RC_CORNER_CAPACITANCE ?= slow 1.12 fast 0.88
PNR_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
PNR_RC_ENV = RCX_RULES=$(PNR_RCX_RULES)

# Cell area that sizes the outline, in mm2; empty takes it from the netlist
FLOORPLAN_CELL_AREA ?=
# Core outline WIDTHxHEIGHT in um, fixed at RTL freeze. It is the outline that
# the base netlist gave at 60% utilization over the core less the keep-out
# (doc/specification.rst, Floorplan). FLOORPLAN_OUTLINE= sizes it from the
# netlist again, as it does at any other engine count.
FLOORPLAN_OUTLINE ?= $(if $(filter 3,$(ENGINES)),2619.84x1636.74)
# The drop revision fills the same outline to about 65% (the specification's
# final RTL drop), the base to 60%. The drop's window is 63 to 66%, at
# placement and in the final layout: 66.0% is the most that release 1.2 set
# for it.
FLOORPLAN_CHECK_ARGS ?= $(if $(filter drop,$(REVISION)),--utilization 65 --tolerance 2 --utilization-max 66.0 \
  --pending signoff/pending --pending-prefix floorplan_check_drop_)

PNR_HOME = $(abspath $(PNR_DIR))
FLOORPLAN_DIR = $(PNR_HOME)/$(PNR_VARIANT)/floorplan
PNR_RESULTS = $(PNR_HOME)/results/ihp-sg13g2/bulawayo_wdf/$(PNR_VARIANT)
PNR_REPORTS = $(PNR_HOME)/reports/ihp-sg13g2/bulawayo_wdf/$(PNR_VARIANT)
PNR_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*P_256x[34][28]_c2_bm_bist
PNR_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(wildcard $(addsuffix _slow_1p08V_125C.lib,$(PNR_SRAM_LIBS)))
PNR_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(wildcard $(addsuffix _fast_1p32V_m55C.lib,$(PNR_SRAM_LIBS)))
PNR_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*P_256x[34][28]_c2_bm_bist.lef)

# Pins are placed from the frozen file, once it exists (make pins)
export PIN_PLACEMENT_FILE = $(if $(wildcard flow/pins.tcl),$(abspath flow/pins.tcl))

# Routed layouts are extracted by the same extractor as the sign-off parasitics
export EXTRACT_EXE = $(VIEWER_EXE)
export EXTRACT_LEFS = $(PNR_LEFS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(PNR_HOME) FLOW_VARIANT=$(PNR_VARIANT) \
  FLOORPLAN_DIR=$(FLOORPLAN_DIR) OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

FLOORPLAN_ARGS = --engines $(ENGINES) --out $(FLOORPLAN_DIR) --netlist $(PNR_NETLIST) \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(if $(FLOORPLAN_CELL_AREA),--cell-area-mm2 $(FLOORPLAN_CELL_AREA)) \
  $(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE))

# Clock report of a stage at one corner: $(call clock_report,STAGE,CORNER,LIBS,PARASITICS),
# with a nominal SPEF of the layout as an optional fifth argument.
# At the slow corner it fails where an SRAM clock leads its capture registers
# by less than the read path budget's 0.3 ns.
clock_report = $(PNR_RC_ENV) $(if $(5),LAYOUT_NOMINAL_SPEF=$(5)) LAYOUT_ODB=$(PNR_RESULTS)/$(1).odb LAYOUT_SDC=$(abspath $(PNR_SDC)) \
  LAYOUT_CORNER=$(2) LAYOUT_LIBS="$(3)" LAYOUT_PARASITICS=$(4) $(if $(filter slow,$(2)),LAYOUT_MIN_LEAD=0.3) \
  LAYOUT_REPORT=$(PNR_REPORTS)/$(1)_clocks_$(2).rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/clock_report.tcl > $(PNR_REPORTS)/$(1)_clocks_$(2).log

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(FLOORPLAN_CHECK_ARGS) \
  --floorplan $(FLOORPLAN_DIR)/floorplan.json $(foreach f,$(PNR_LEFS),--lef $(f))

# Build by content
#
# Each stage runs only when the content of what it reads has changed since
# its stamp, a digest of its inputs and results that it writes in the results
# folder after it succeeds (scripts/stage_stamp.py). File dates are never
# compared, so a restored build folder is reused. The stamp of the stage
# before is an input too, so a stage that runs makes every later one run.
# Flow scripts that no later stage claims count as the floorplan's, so a new
# one reruns the whole layout until it is listed with its stage.
PLATFORM_HOME = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_TOOL_FILES = $(LAYOUT_EXE) $(VIEWER_EXE) $(FLOW_HOME)/Makefile \
  $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk $(FLOW_HOME)/scripts/*.py $(FLOW_HOME)/scripts/*.sh)
PNR_KIT_FILES = $(PNR_LEFS) $(PNR_SLOW_LIBS) $(PNR_FAST_LIBS) \
  $(addprefix $(PLATFORM_HOME)/,config.mk setRC.tcl tapcell.tcl make_tracks.tcl rcx_patterns.rules) $(PNR_RCX_RULES)
PNR_GDS_FILES = $(PLATFORM_HOME)/gds/sg13g2_stdcell.gds \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_*P_256x[34][28]_c2_bm_bist.gds) \
  $(addprefix $(PLATFORM_HOME)/,sg13g2.lyt sg13g2.lyp sg13g2.map fill.json) $(wildcard $(FLOW_HOME)/util/*.py)

STAGE_SCRIPTS.place = flow/global_place_hook.tcl flow/scan_stitch.tcl flow/port_buffers.tcl \
  flow/place_report.tcl flow/pin_regions.tcl flow/write_def.tcl flow/image.tcl scripts/check_floorplan.py
STAGE_SCRIPTS.cts = flow/cts_macro_clocks.tcl flow/cts_hook.tcl flow/clock_trunk.tcl flow/clock_offsets.tcl \
  flow/stage_report.tcl flow/clock_report.tcl
STAGE_SCRIPTS.route = flow/fastroute.tcl flow/grt_hook.tcl flow/stage_report.tcl flow/clock_report.tcl \
  flow/clock_offsets.tcl flow/extract_corners.tcl flow/extract_def.tcl
STAGE_SCRIPTS.eco = flow/eco.tcl flow/stage_report.tcl flow/extract_corners.tcl flow/extract_def.tcl
STAGE_SCRIPTS.final = flow/final_report.tcl flow/stage_report.tcl flow/clock_report.tcl flow/clock_offsets.tcl \
  flow/extract_corners.tcl flow/extract_def.tcl flow/write_def.tcl flow/image.tcl scripts/check_floorplan.py
# read by other targets only
STAGE_SCRIPTS.none = flow/write_pins.tcl flow/endpoint_slacks.tcl flow/scan_enable_report.tcl flow/area_trees.tcl flow/instance_list.tcl \
  $(wildcard flow/handoff_*.tcl)
STAGE_SCRIPTS.floorplan = $(sort flow/floorplan.py flow/floorplan_hook.tcl flow/scan_swap.tcl flow/keepout.tcl \
  flow/macro_place.tcl flow/macro_hook.tcl flow/pin_regions.tcl flow/capture_regions.tcl flow/pdn.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/write_def.tcl flow/image.tcl scripts/check_floorplan.py \
  $(filter-out $(foreach stage,place cts route eco final none,$(STAGE_SCRIPTS.$(stage))),$(wildcard flow/*.tcl flow/*.py)))

STAGE_INPUTS.floorplan = $(PNR_NETLIST) $(PNR_SDC) flow/config.mk $(STAGE_SCRIPTS.floorplan) \
  $(addprefix $(FLOORPLAN_DIR)/,floorplan.json floorplan.mk floorplan.tcl) $(PNR_KIT_FILES) $(PNR_TOOL_FILES)
STAGE_INPUTS.place = $(PNR_SDC) flow/config.mk $(STAGE_SCRIPTS.place) $(PNR_REPORT_HOOK) \
  $(PNR_KIT_FILES) $(PNR_TOOL_FILES) $(addprefix $(PNR_RESULTS)/,2_floorplan.odb 2_floorplan.sdc)
STAGE_INPUTS.cts = $(PNR_SDC) flow/config.mk $(STAGE_SCRIPTS.cts) $(PNR_KIT_FILES) $(PNR_TOOL_FILES) \
  $(addprefix $(PNR_RESULTS)/,3_place.odb 3_place.sdc)
STAGE_INPUTS.route = $(PNR_SDC) flow/config.mk $(STAGE_SCRIPTS.route) $(PNR_KIT_FILES) $(PNR_TOOL_FILES) \
  $(addprefix $(PNR_RESULTS)/,4_cts.odb 4_cts.sdc)
STAGE_INPUTS.eco = $(PNR_SDC) flow/config.mk $(STAGE_SCRIPTS.eco) $(PNR_KIT_FILES) $(PNR_TOOL_FILES) \
  $(PNR_RESULTS)/5_3_fillcell.odb
STAGE_INPUTS.final = $(PNR_SDC) flow/config.mk $(STAGE_SCRIPTS.final) $(PNR_KIT_FILES) $(PNR_GDS_FILES) \
  $(PNR_TOOL_FILES) $(addprefix $(PNR_RESULTS)/,5_route.odb 5_route.sdc)

STAGE_RESULTS.floorplan = 2_floorplan.odb 2_floorplan.sdc 2_floorplan.def
STAGE_RESULTS.place = 3_place.odb 3_place.sdc 3_place.def
STAGE_RESULTS.cts = 4_cts.odb 4_cts.sdc
STAGE_RESULTS.route = 5_3_fillcell.odb 5_route.sdc
STAGE_RESULTS.eco = 5_route.odb
STAGE_RESULTS.final = 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final_timing.spef 6_final.gds

STAGE_PREVIOUS.place = floorplan
STAGE_PREVIOUS.cts = place
STAGE_PREVIOUS.route = cts
STAGE_PREVIOUS.eco = route
STAGE_PREVIOUS.final = eco

# Settings that change a stage's result. Any other variable set on the make
# command line reaches the flow too, so it counts for every stage, unless it
# only picks a report or a revision's hand-off.
STAGE_VARIABLES.floorplan = ENGINES FLOORPLAN_OUTLINE FLOORPLAN_CELL_AREA FLOORPLAN_CHECK_ARGS
STAGE_VARIABLES.route = RC_CORNER_CAPACITANCE
STAGE_VARIABLES.eco = ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_ROUNDS
STAGE_NEUTRAL = PNR_DIR PNR_VARIANT PNR_STAGE PNR_PARASITICS PICTURE_DEF UPDATE UTILIZATION_STAGE COMPARE_% \
  REVISION HANDOFF_% TIMING_% \
  $(STAGE_VARIABLES.floorplan) $(STAGE_VARIABLES.route) $(STAGE_VARIABLES.eco)
STAGE_OVERRIDES = $(filter-out $(STAGE_NEUTRAL),$(foreach v,$(MAKEOVERRIDES),$(firstword $(subst =, ,$(subst :=,=,$(v))))))

# The stage's own steps count too, as written here with the macros they use,
# unexpanded so that the build folder's path does not enter them.
STAGE_MACROS = ORFS orfs_after clock_report CHECK_FLOORPLAN PNR_RC_ENV
stage_text = $(value stage_steps.$(1))$(foreach m,$(STAGE_MACROS), [$(m)] $(value $(m)))

stage_stamp = $(PNR_RESULTS)/$(1).stamp
stage_stamp_args = $(call stage_stamp,$(1)) --stage $(1) --results-dir $(PNR_RESULTS) --build-dir $(PNR_HOME) \
  --inputs $(STAGE_INPUTS.$(1)) $(PNR_RESULTS)/$(1).steps \
  --variables $(foreach v,$(sort $(STAGE_VARIABLES.$(1)) $(STAGE_OVERRIDES)),'$(v)=$($(v))') \
  $(if $(STAGE_PREVIOUS.$(1)),--previous $(call stage_stamp,$(STAGE_PREVIOUS.$(1)))) \
  --results $(addprefix $(PNR_RESULTS)/,$(STAGE_RESULTS.$(1)))

# The check runs when make expands the recipe, after the stages before it ran.
stage_state = $(shell mkdir -p $(PNR_RESULTS))$(file >$(PNR_RESULTS)/$(1).steps,$(call stage_text,$(1)))$(strip \
  $(shell $(PYTHON) scripts/stage_stamp.py check $(call stage_stamp_args,$(1))))

# $(call stage,NAME) in a recipe: the stage's steps and then its stamp, unless
# the stamp matches. A check that cannot run stops make.
stage = $(call stage_pick,$(1),$(call stage_state,$(1)))

define stage_pick
$(if $(filter current,$(2)),@true,$(if $(filter stale,$(2)),rm -f $(call stage_stamp,$(1))
$(stage_steps.$(1))
@$(PYTHON) scripts/stage_stamp.py write $(call stage_stamp_args,$(1)) > /dev/null,$(error stage check of $(1) failed)))
endef

.PHONY: floorplan place cts route final clock-report route-trial pnr-inputs

# Outline, macro sites and pin regions, then the netlist and constraints as
# the flow's synthesis results
pnr-inputs:
	mkdir -p $(PNR_RESULTS)
	$(PYTHON) flow/floorplan.py $(FLOORPLAN_ARGS)
	cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc || cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

# Each stage's steps. The flow is told never to remake the results of the
# stage before, or file dates in a restored build folder could make it redo
# them. The floorplan drops the netlist's database, so that it is rebuilt from
# the netlist that make is told never to remake.
orfs_after = $(foreach f,$(1),-o $(PNR_RESULTS)/$(f))

define stage_steps.floorplan
rm -f $(PNR_RESULTS)/1_synth.odb $(PNR_RESULTS)/1_synth.sdc
$(ORFS) clean_floorplan
$(ORFS) floorplan
LAYOUT_ODB=$(PNR_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(PNR_RESULTS)/2_floorplan.def \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/write_def.tcl > $(PNR_REPORTS)/2_floorplan_def.log
LAYOUT_DEF=$(PNR_RESULTS)/2_floorplan.def LAYOUT_IMAGE=$(PNR_REPORTS)/2_floorplan.png LAYOUT_VIEW=grid \
  LAYOUT_LEFS="$(PNR_LEFS)" QT_QPA_PLATFORM=offscreen \
  $(VIEWER_EXE) -exit -no_init -threads 4 flow/image.tcl > $(PNR_REPORTS)/2_floorplan_image.log 2>&1
$(CHECK_FLOORPLAN) --stage floorplan $(PNR_RESULTS)/2_floorplan.def
endef

define stage_steps.place
$(ORFS) clean_place
$(ORFS) $(call orfs_after,2_floorplan.odb 2_floorplan.sdc) place
LAYOUT_ODB=$(PNR_RESULTS)/3_place.odb LAYOUT_DEF=$(PNR_RESULTS)/3_place.def \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/write_def.tcl > $(PNR_REPORTS)/3_place_def.log
LAYOUT_DEF=$(PNR_RESULTS)/3_place.def LAYOUT_IMAGE=$(PNR_REPORTS)/3_place.png LAYOUT_VIEW=cells \
  LAYOUT_LEFS="$(PNR_LEFS)" QT_QPA_PLATFORM=offscreen \
  $(VIEWER_EXE) -exit -no_init -threads 4 flow/image.tcl > $(PNR_REPORTS)/3_place_image.log 2>&1
$(CHECK_FLOORPLAN) --stage place $(PNR_RESULTS)/3_place.def
endef

define stage_steps.cts
$(ORFS) clean_cts
$(ORFS) $(call orfs_after,3_place.odb 3_place.sdc) cts
$(call clock_report,4_cts,slow,$(PNR_SLOW_LIBS),placement)
$(call clock_report,4_cts,fast,$(PNR_FAST_LIBS),placement)
endef

define stage_steps.route
$(ORFS) clean_route
$(ORFS) $(call orfs_after,4_cts.odb 4_cts.sdc) grt
$(ORFS) $(call orfs_after,4_cts.odb 4_cts.sdc) route
$(call clock_report,5_route,slow,$(PNR_SLOW_LIBS),extract)
$(call clock_report,5_route,fast,$(PNR_FAST_LIBS),extract)
endef

define stage_steps.eco
ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_ROUNDS=$(ECO_ROUNDS) \
  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
if test -f $(PNR_RESULTS)/5_4_eco.odb; then \
  cp $(PNR_RESULTS)/5_4_eco.odb $(PNR_RESULTS)/5_route.odb; \
else \
  cmp -s $(PNR_RESULTS)/5_3_fillcell.odb $(PNR_RESULTS)/5_route.odb || \
    cp $(PNR_RESULTS)/5_3_fillcell.odb $(PNR_RESULTS)/5_route.odb; \
fi
endef

# The GDS merge finds the LEFs by paths relative to the results folder,
# written into klayout.lyt when that file was first made. A build folder
# restored under another path kept a stale one, and every cell was streamed
# without its LEF (runs/gds_stale_lef_paths.rst), so the file is made anew and
# the merge log is read for that warning.
define stage_steps.final
$(ORFS) clean_finish
rm -f $(PNR_HOME)/objects/ihp-sg13g2/bulawayo_wdf/$(PNR_VARIANT)/klayout.lyt
$(ORFS) $(call orfs_after,5_route.odb 5_route.sdc) finish
! grep -m 5 "Macro not found in LEF file" $(PNR_HOME)/logs/ihp-sg13g2/bulawayo_wdf/$(PNR_VARIANT)/6_1_merge.log
$(PNR_RC_ENV) LAYOUT_ODB=$(PNR_RESULTS)/6_final.odb LAYOUT_SPEF=$(PNR_RESULTS)/6_final_timing.spef \
  LAYOUT_SDC=$(abspath $(PNR_SDC)) LAYOUT_SLOW_LIBS="$(PNR_SLOW_LIBS)" LAYOUT_FAST_LIBS="$(PNR_FAST_LIBS)" \
  LAYOUT_REPORT=$(PNR_REPORTS)/6_final_paths.rpt \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/final_report.tcl > $(PNR_REPORTS)/6_final_paths.log
$(call clock_report,6_final,slow,$(PNR_SLOW_LIBS),extract,$(PNR_RESULTS)/6_final_timing.spef)
$(call clock_report,6_final,fast,$(PNR_FAST_LIBS),extract,$(PNR_RESULTS)/6_final_timing.spef)
LAYOUT_ODB=$(PNR_RESULTS)/6_final.odb LAYOUT_DEF=$(PNR_RESULTS)/6_final.def \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/write_def.tcl > $(PNR_REPORTS)/6_final_def.log
LAYOUT_DEF=$(PNR_RESULTS)/6_final.def LAYOUT_IMAGE=$(PNR_REPORTS)/6_final.png LAYOUT_VIEW=cells \
  LAYOUT_LEFS="$(PNR_LEFS)" QT_QPA_PLATFORM=offscreen \
  $(VIEWER_EXE) -exit -no_init -threads 4 flow/image.tcl > $(PNR_REPORTS)/6_final_image.log 2>&1
$(CHECK_FLOORPLAN) --stage place $(PNR_RESULTS)/6_final.def
endef

floorplan: pnr-inputs
	$(call stage,floorplan)

place: floorplan
	$(call stage,place)

# Later stages start from the saved result of the one before.
cts:
	$(call stage,cts)

# Global route with its timing, then detailed route, antennas and fill
route:
	$(call stage,route)

# ECO on the routed database, run between route and final. Setup and hold
# ends count as violations at or below these slacks (ns). Repair aims at the
# larger of each and the flow's margin, in up to ECO_ROUNDS rounds of repair
# and routing. The route stage's own result 5_3_fillcell.odb is never changed:
# a clean ECO goes to 5_route.odb through 5_4_eco.odb, and a run with nothing
# to repair puts the routed database back.
# The specification asks for +0.30 ns of setup slack in func at the slow
# corner, and routing can leave less (the drop's layout of release 1.3 came
# out at +0.205 ns), so the ECO repairs every end at or below +0.32 ns in
# both revisions. The 20 ps cover the flow's difference from sign-off.
ECO_SETUP_TARGET ?= 0.32
ECO_HOLD_TARGET ?= 0
ECO_ROUNDS ?= 3

.PHONY: eco
eco:
	$(call stage,eco)

# Final database, DEF, GDS and picture
final:
	$(call stage,final)

# Clock report of any saved stage, such as PNR_STAGE=5_route PNR_PARASITICS=extract
PNR_STAGE ?= 4_cts
PNR_PARASITICS ?= placement
clock-report:
	$(call clock_report,$(PNR_STAGE),slow,$(PNR_SLOW_LIBS),$(PNR_PARASITICS))
	$(call clock_report,$(PNR_STAGE),fast,$(PNR_FAST_LIBS),$(PNR_PARASITICS))

# A first clock tree and global route on the last placement, for congestion
route-trial:
	$(ORFS) clean_cts clean_route
	$(ORFS) cts
	$(ORFS) SKIP_INCREMENTAL_REPAIR=1 grt

# Endpoint slack of the final layout against a sign-off run's timing, in each
# mode at the slow and the fast corner. TIMING_SIGNOFF_DIR is the run's
# output folder (make signoff-timing writes build/signoff/timing).
TIMING_SIGNOFF_DIR ?= build/signoff/timing
TIMING_COMPARE_DIR = $(PNR_REPORTS)/timing_compare
TIMING_CORNER_slow = slow_1p08V_125C
TIMING_CORNER_fast = fast_1p32V_m40C
TIMING_LIBS_slow = $(PNR_SLOW_LIBS)
TIMING_LIBS_fast = $(PNR_FAST_LIBS)
TIMING_SDC_func = constraints/bulawayo_wdf_func.sdc
TIMING_SDC_shift = constraints/bulawayo_wdf_shift.sdc
TIMING_SDC_shift_scan_enable = constraints/bulawayo_wdf_shift_scan_enable.sdc

.PHONY: timing-compare
timing-compare:
	mkdir -p $(TIMING_COMPARE_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in slow) libs="$(TIMING_LIBS_slow)"; dir=$(TIMING_CORNER_slow);; \
	      fast) libs="$(TIMING_LIBS_fast)"; dir=$(TIMING_CORNER_fast);; esac; \
	    case $$mode in func) sdc=$(abspath $(TIMING_SDC_func));; shift) sdc=$(abspath $(TIMING_SDC_shift));; esac; \
	    tsv=$(TIMING_SIGNOFF_DIR)/timing/$$mode/$$dir/sta.tsv; \
	    base=$(TIMING_COMPARE_DIR)/$${mode}_$$corner; \
	    $(PYTHON) scripts/compare_timing.py $$tsv --endpoints $$base.ends || exit 1; \
	    $(PNR_RC_ENV) LAYOUT_NOMINAL_SPEF=$(PNR_RESULTS)/6_final_timing.spef \
	      LAYOUT_ODB=$(PNR_RESULTS)/6_final.odb LAYOUT_SDC=$$sdc LAYOUT_LIBS="$$libs" \
	      LAYOUT_CORNER=$$corner LAYOUT_ENDPOINTS=$$base.ends LAYOUT_REPORT=$$base.tsv \
	      $(LAYOUT_EXE) -exit -no_init -threads 4 flow/endpoint_slacks.tcl > $$base.log 2>&1 \
	      || { tail -5 $$base.log; exit 1; }; \
	    $(PYTHON) scripts/compare_timing.py $$tsv --compare $$base.tsv --label "$$mode $$corner" \
	      | tee $$base.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  done; \
	done; \
	exit $$status

# scan_en timed as an input at the shift clock, on the final layout:
# $(call scan_enable_report,SDC,NAME) writes NAME.rpt and NAME.log
scan_enable_report = $(PNR_RC_ENV) LAYOUT_NOMINAL_SPEF=$(PNR_RESULTS)/6_final_timing.spef LAYOUT_CORNER=slow \
  LAYOUT_ODB=$(PNR_RESULTS)/6_final.odb LAYOUT_SDC=$(abspath $(1)) LAYOUT_LIBS="$(PNR_SLOW_LIBS)" \
  LAYOUT_REPORT=$(PNR_REPORTS)/$(2).rpt \
  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/scan_enable_report.tcl > $(PNR_REPORTS)/$(2).log 2>&1

.PHONY: scan-enable-report
scan-enable-report:
	$(call scan_enable_report,$(TIMING_SDC_shift_scan_enable),6_final_scan_enable) \
	  || { tail -5 $(PNR_REPORTS)/6_final_scan_enable.log; exit 1; }
	cat $(PNR_REPORTS)/6_final_scan_enable.rpt | head -8

# The same report on a planted fault, scan_en with the whole shift period as
# its input budget. The target passes only when the report stops on its max
# check, so a report that passes or ends for any other reason fails it.
TIMING_SDC_shift_scan_enable_fault = constraints/bulawayo_wdf_shift_scan_enable_fault.sdc

.PHONY: scan-enable-fault
scan-enable-fault:
	if $(call scan_enable_report,$(TIMING_SDC_shift_scan_enable_fault),6_final_scan_enable_fault); then \
	  echo "FAIL scan-enable-fault: the report passed on the planted fault"; exit 1; fi
	@grep -h "scan_en misses its max check" $(PNR_REPORTS)/6_final_scan_enable_fault.log \
	  || { tail -5 $(PNR_REPORTS)/6_final_scan_enable_fault.log; \
	    echo "FAIL scan-enable-fault: the report did not stop on its max check"; exit 1; }
	@echo "PASS scan-enable-fault: the report misses its max check on the planted fault"

# Frozen pin placement: flow/pins.tcl, written from the base revision's final
# layout. The committed file must equal the one written from the layout just
# built; UPDATE=1 replaces it.
PINS_FILE = flow/pins.tcl

.PHONY: pins
pins:
	LAYOUT_ODB=$(PNR_RESULTS)/6_final.odb LAYOUT_PINS=$(PNR_REPORTS)/pins.tcl \
	  $(LAYOUT_EXE) -exit -no_init -threads 4 flow/write_pins.tcl > $(PNR_REPORTS)/pins.log 2>&1 \
	  || { tail -5 $(PNR_REPORTS)/pins.log; exit 1; }
	$(if $(UPDATE),cp $(PNR_REPORTS)/pins.tcl $(PINS_FILE))
	@cmp -s $(PNR_REPORTS)/pins.tcl $(PINS_FILE) \
	  || (echo "FAIL pins: $(PINS_FILE) differs from the final layout's pins"; exit 1)

# The floorplan and keep-out check on the final layout alone
.PHONY: check-final-layout
check-final-layout:
	$(CHECK_FLOORPLAN) --stage place $(PNR_RESULTS)/6_final.def

# Where the final layout's cell area goes (scripts/area_breakdown.py): parts,
# hold buffers by path class with their slack at the fast corner without them,
# and repair buffers by stage and net
AREA_STAGES = 2_floorplan 3_3_place_gp 4_cts 5_1_grt 6_final
AREA_DIR = $(PNR_REPORTS)/area
area_trees = LAYOUT_LIBS="$(PNR_FAST_LIBS)" LAYOUT_ODB=$(PNR_RESULTS)/6_final.odb \
  LAYOUT_SPEF=$(PNR_RESULTS)/6_final_timing_fast.spef LAYOUT_SDC=$(abspath $(PNR_SDC)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 LAYOUT_PARASITICS=$(1) LAYOUT_REMOVE_HOLD=$(2) \
  LAYOUT_REPORT=$(AREA_DIR)/trees$(3) $(LAYOUT_EXE) -exit -no_init -threads 4 flow/area_trees.tcl \
  > $(AREA_DIR)/trees$(3).log 2>&1 || { tail -5 $(AREA_DIR)/trees$(3).log; exit 1; }

.PHONY: area-breakdown
area-breakdown:
	mkdir -p $(AREA_DIR)
	for stage in $(AREA_STAGES); do \
	  LAYOUT_ODB=$(PNR_RESULTS)/$$stage.odb LAYOUT_REPORT=$(AREA_DIR)/$$stage.tsv \
	    $(LAYOUT_EXE) -exit -no_init -threads 1 flow/instance_list.tcl > $(AREA_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(AREA_DIR)/$$stage.log; exit 1; }; \
	done
	$(call area_trees,extracted,0,)
	$(call area_trees,estimated,0,_estimated)
	$(call area_trees,estimated,1,_without_hold)
	$(PYTHON) scripts/area_breakdown.py --def $(PNR_RESULTS)/6_final.def $(addprefix --lef ,$(PNR_LEFS)) \
	  --trees $(AREA_DIR)/trees $(foreach s,$(AREA_STAGES),--stage $(s)=$(AREA_DIR)/$(s).tsv) \
	  --out $(AREA_DIR)/area_breakdown.txt
