# Bulawayo-WDF sign-off configuration: what follows the implementation
include = ["signoff/bulawayo_wdf.limits.toml", "signoff/bulawayo_wdf.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/bulawayo_wdf.v"
def = "build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3/6_final.gds"

# the kit's memories, one of each per engine
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bulawayo_wdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bulawayo_wdf_shift.sdc"]

# Scan ports in the functional mode: the chains are stitched in the layout,
# and the functional constraints time each port against its chain's clock at
# a quarter of the period (chain 15 on fabric_clk, the others on core_clk).
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.56]
output_ns = [0.0, 1.56]

# Scan is stitched in the layout. The RTL declares the scan ports, ties
# scan_out low and drives the clock gates' test enables from scan_en.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the functional mode holds scan_en and test_mode at 0"
