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
