# Place and route runs in laypnr, which takes the OpenROAD flow's scripts and
# hooks. Its .odb files are its own: the viewer and other OpenROAD sessions get
# DEF instead.

LAYOUT_EXE ?= $(shell command -v $(or $(LAYPNR),laypnr))
PNR_REPORT_HOOK ?= $(abspath tools/pnr_hooks.tcl)
export PNR_REPORT_HOOK
