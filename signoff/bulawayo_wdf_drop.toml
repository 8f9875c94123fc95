# Bulawayo-WDF drop revision (probe voltages and currents): laid out from the
# base revision's floorplan, pins and power grid
name = "bulawayo_wdf_drop"
include = [
  "signoff/bulawayo_wdf_drop.limits.toml",
  "signoff/bulawayo_wdf.power.toml",
  "signoff/bulawayo_wdf_common.toml",
]
design = "design_drop.json"
patience = 10

[files]
synth = "build/synth_drop/bulawayo_wdf.v"
def = "build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3_drop/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3_drop/6_final.gds"

# Outline, pins and their order are those of the base revision's final layout
[frozen]
start = "build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the drop revision replaces the base in the same place on the chip, so its outline and pins must not move"

# Hand-off views of the drop revision
[[rebuilt]]
committed = "handoff/drop/bulawayo_wdf.lef"
built = "build/handoff/drop/bulawayo_wdf.lef"

[[rebuilt]]
committed = "handoff/drop/bulawayo_wdf_*.lib"
built = "build/handoff/drop/bulawayo_wdf_*.lib"

[[rebuilt]]
committed = "handoff/drop/bulawayo_wdf.sdc"
built = "build/handoff/drop/bulawayo_wdf.sdc"

# Faults of the project's own checks on the drop revision, as in the base's
# configuration. Each is planted in a copy of the project and its build, and
# its check must fail on it and pass without it. The layout faults damage the
# drop's final DEF or netlist in that copy; the RTL faults patch rtl/, which
# the drop's copy of the RTL is made from (make drop-rtl), in files that the
# drop's patch leaves alone.

[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/damage_layout.py keepout-cell --revision drop"
command = "make check-final-layout REVISION=drop"
says = "FAIL keepout_cells"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3_drop/6_final.def", "build/pnr/e3_drop/floorplan/floorplan.json"]

[[fault]]
name = "keepout_wire"
build = "python3 tests/faults/damage_layout.py keepout-wire --revision drop"
command = "make check-final-layout REVISION=drop"
says = "FAIL keepout_routing"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3_drop/6_final.def", "build/pnr/e3_drop/floorplan/floorplan.json"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage_layout.py scan-cut --revision drop"
command = "make scan-shift REVISION=drop"
says = "FAIL scan-shift"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3_drop/6_final.v"]

[[fault]]
name = "probe_valid_unreset"
patch = "tests/faults/probe_valid_unreset.patch"
build = "make drop-rtl"
command = "make reset-x REVISION=drop"
says = "probe_valid is x"

[[fault]]
name = "power_point_moved"
patch = "tests/faults/power_point_moved.patch"
command = "make power-sources REVISION=drop"
says = "differs from the final layout's stripes"
needs = ["build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3_drop/6_final.def"]

[[fault]]
name = "core_open_unreset"
patch = "tests/faults/core_open_unreset.patch"
build = "make drop-rtl"
command = "make bench TB_RUNS=reset_core REVISION=drop"
says = "abort flop: core_open_seen 1, Q 0"

[[fault]]
name = "abort_pin_ignored"
patch = "tests/faults/abort_pin_ignored.patch"
build = "make drop-rtl"
command = "make bench TB_RUNS=reset_core REVISION=drop"
says = "transfer waiting at the core reset not ended within 3 fabric cycles"

[[fault]]
name = "abort_pin_ignored_phase"
patch = "tests/faults/abort_pin_ignored.patch"
build = "make drop-rtl"
command = "make bridge-phase REVISION=drop"
says = "waiting at the core reset, ERROR ended"
