# Bulawayo-WDF sign-off configuration: what follows the implementation
include = [
  "signoff/bulawayo_wdf.limits.toml",
  "signoff/bulawayo_wdf.power.toml",
  "signoff/bulawayo_wdf_common.toml",
]
design = "design.json"
patience = 10

[files]
synth = "build/synth/bulawayo_wdf.v"
def = "build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.gds"

# Hand-off views of the base revision: the committed abstract, timing views
# and constraints for the top equal those that make handoff builds
[[rebuilt]]
committed = "handoff/base/bulawayo_wdf.lef"
built = "build/handoff/base/bulawayo_wdf.lef"

[[rebuilt]]
committed = "handoff/base/bulawayo_wdf_*.lib"
built = "build/handoff/base/bulawayo_wdf_*.lib"

[[rebuilt]]
committed = "handoff/base/bulawayo_wdf.sdc"
built = "build/handoff/base/bulawayo_wdf.sdc"

# Faults of the project's own checks. Each is planted in a copy of the
# project and its build, and its check must fail on it and pass without it.
# The layout faults damage the final DEF or netlist of that copy in place.

[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/damage_layout.py keepout-cell"
command = "make check-final-layout"
says = "FAIL keepout_cells"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.def", "build/pnr/e3/floorplan/floorplan.json"]

[[fault]]
name = "keepout_wire"
build = "python3 tests/faults/damage_layout.py keepout-wire"
command = "make check-final-layout"
says = "FAIL keepout_routing"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.def", "build/pnr/e3/floorplan/floorplan.json"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage_layout.py scan-cut"
command = "make scan-shift"
says = "FAIL scan-shift"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.v"]

[[fault]]
name = "probe_valid_unreset"
patch = "tests/faults/probe_valid_unreset.patch"
command = "make reset-x"
says = "probe_valid is x"

[[fault]]
name = "power_point_moved"
patch = "tests/faults/power_point_moved.patch"
command = "make power-sources"
says = "differs from the final layout's stripes"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.def"]

[[fault]]
name = "core_open_unreset"
patch = "tests/faults/core_open_unreset.patch"
command = "make bench TB_RUNS=reset_core"
says = "abort flop: core_open_seen 1, Q 0"

[[fault]]
name = "abort_pin_ignored"
patch = "tests/faults/abort_pin_ignored.patch"
command = "make bench TB_RUNS=reset_core"
says = "transfer waiting at the core reset not ended within 3 fabric cycles"

[[fault]]
name = "abort_pin_ignored_phase"
patch = "tests/faults/abort_pin_ignored.patch"
command = "make bridge-phase"
says = "waiting at the core reset, ERROR ended"
