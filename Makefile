# Bulawayo-WDF block build, run from the project root
#
#   make model        reference model checks, cycle model, test cases
#   make bench        testbench runs on the RTL
#   make synth        synthesis (build/synth, REVISION=drop: build/synth_drop)
#   make drop-rtl     drop revision RTL in build/drop/rtl
#   make place        floorplan and placement (build/pnr)
#   make ci           what continuous integration runs
#   make signoff      the whole sign-off run

SHELL := /bin/bash
PYTHON ?= python3
ENGINES ?= 3
SIGNOFF ?= signoff
# REVISION=drop takes the drop revision's configuration and output folders
SIGNOFF_CONFIG = signoff/bulawayo_wdf$(if $(filter drop,$(REVISION)),_drop).toml
SIGNOFF_OUT = build/signoff$(if $(filter drop,$(REVISION)),/drop)

.DEFAULT_GOAL := help

include eco/drop.mk
include tools/tools.mk
include model/model.mk
include tb/tb.mk
include tb/bridge_phase.mk
include tools/sim.mk
include flow/flow.mk
include flow/compare.mk
include handoff/handoff.mk
include tools/scan.mk
include tools/mutants.mk

.PHONY: help ci signoff-lock signoff-function signoff-early signoff-timing signoff-layout signoff

help:
	@sed -n '3,10p' Makefile

# sign-off groups

signoff-lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# on the placed design of the last layout run
signoff-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# slack and electrical checks on the final layout
signoff-timing:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,slack,electrical --out $(SIGNOFF_OUT)/timing

# what CI holds the final layout to: every endpoint constrained, every
# exception matching, legal macros, supplies connected, every net routed with
# no rule broken, and no slack or electrical miss that is not pending
signoff-layout:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,constrained,exceptions,macros,grid,routing,slack,electrical \
	  --out $(SIGNOFF_OUT)/layout

# Feed points of the IR check, from the final DEF's TopMetal1 stripes. The
# committed file must equal the one written from the layout just built;
# UPDATE=1 replaces it.
POWER_SOURCES = signoff/bulawayo_wdf.power.toml

.PHONY: power-sources
power-sources:
	mkdir -p build/signoff
	$(PYTHON) scripts/power_sources.py $(PNR_RESULTS)/6_final.def --out build/signoff/power.toml
	$(if $(UPDATE),cp build/signoff/power.toml $(POWER_SOURCES))
	@cmp -s build/signoff/power.toml $(POWER_SOURCES) \
	  || (echo "FAIL power-sources: $(POWER_SOURCES) differs from the final layout's stripes"; exit 1)

# Release: both revisions from the sources to GDS, their hand-off views, the
# project's own checks (every testbench run, four-state reset, the bridge's
# reset-phase sweep, scan shift, equivalence of the layout's netlist, IR feed
# points, frozen pins, the base netlist, and the comparison of the two
# layouts), then both sign-off runs with --release, and power and static IR
# drop of both at the slow corner, which the release runs check only at the
# typical one
OWN_CHECKS = bench reset-x reset-x-netlist bridge-phase scan-shift equiv-final power-sources check-final-layout

signoff:
	$(MAKE) synth place cts route eco final ENGINES=$(ENGINES)
	$(MAKE) drop-rtl
	$(MAKE) synth place cts route eco final ENGINES=$(ENGINES) REVISION=drop
	$(MAKE) handoff
	$(MAKE) handoff REVISION=drop
	own=0; \
	$(MAKE) -k $(OWN_CHECKS) pins base-netlist-check handoff-check ENGINES=$(ENGINES) || own=1; \
	$(MAKE) -k $(OWN_CHECKS) handoff-check ENGINES=$(ENGINES) REVISION=drop || own=1; \
	$(MAKE) compare-revisions || own=1; \
	status=0; \
	$(SIGNOFF) run signoff/bulawayo_wdf.toml --release --out build/signoff/release_base || status=1; \
	$(SIGNOFF) run signoff/bulawayo_wdf_drop.toml --release --out build/signoff/release_drop || status=1; \
	$(SIGNOFF) run signoff/bulawayo_wdf_slow.toml --only power,ir --out build/signoff/slow_base || status=1; \
	$(SIGNOFF) run signoff/bulawayo_wdf_drop_slow.toml --only power,ir --out build/signoff/slow_drop || status=1; \
	test $$own -eq 0 && test $$status -eq 0

# power and static IR drop of one revision's final layout at the slow corner
.PHONY: signoff-slow-ir
signoff-slow-ir:
	$(SIGNOFF) run signoff/bulawayo_wdf$(if $(filter drop,$(REVISION)),_drop)_slow.toml --only power,ir \
	  --out $(SIGNOFF_OUT)/slow_ir

ci:
	$(PYTHON) scripts/ci.py

# README picture, from the final DEF
PICTURE_DEF ?= $(PNR_RESULTS)/6_final.def

.PHONY: picture
picture:
	mkdir -p build/picture
	LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_IMAGE=build/picture/layout.png LAYOUT_LEFS="$(PNR_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_init -threads 4 scripts/layout_picture.tcl \
	  > build/picture/layout.log 2>&1
	pngquant --force --quality 40-80 --speed 1 --output doc/layout$(if $(filter drop,$(REVISION)),_drop).png build/picture/layout.png
