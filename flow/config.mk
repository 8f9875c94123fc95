# Bulawayo-WDF layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = bulawayo_wdf
export DESIGN_NICKNAME = bulawayo_wdf
export PLATFORM = ihp-sg13g2
export FLOW_DIR
export NUM_CORES = 4

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/bulawayo_wdf.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/bulawayo_wdf_func.sdc

# Libraries, with the SRAMs' views at both corners
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire values for estimates, scaled for each corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan: outline, pin layers and macro sites from floorplan.py
FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/pnr/floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_GEOMETRY = $(FLOORPLAN_DIR)/floorplan.tcl
export IO_PLACER_H = Metal3
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_hook.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_hook.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
export LAYOUT_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_hook.tcl
# Repair aims at 0.1 ns of setup slack at the slow corner, room for the
# drop revision's down-sweep multiply.
export SETUP_SLACK_MARGIN = 0.1
# Hold repair before routing works on placement estimates. On the routed
# layouts of release 1.1 the extracted hold slack lay at most 0.032 ns under
# the estimate for 99% of the ends near hold, and the ECO stage repairs the
# few beyond that on the extracted layout (runs/area_recovery.rst).
export HOLD_SLACK_MARGIN = 0.05

# The cells' fanout limit of 8 binds the tree's leaves too. The buffer distance
# is left to the tree builder: a fixed 100 um gave a tree of 28 to 40 levels,
# its own choice 9 to 12.
export CTS_CLUSTER_SIZE = 8

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_hook.tcl

# Fill without decap cells, which break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
