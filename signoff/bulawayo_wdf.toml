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
