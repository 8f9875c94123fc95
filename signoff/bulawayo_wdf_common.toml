# Bulawayo-WDF sign-off settings that both revisions share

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

# Inputs that the design reads no bit of, by the interface
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY alike, so only htrans[1] tells a transfer"

[[allow]]
what = "unread_input"
names = ["src_data[24]", "src_data[25]", "src_data[26]", "src_data[27]"]
reason = "the interface leaves src_data bits 27:24 ignored, between the context field and the sample"

# sw_state carries 3 bits for each of 16 contexts, and 2E contexts exist, so
# bits 47:6E are unread (47:18 at ENGINES = 3).
[[allow]]
what = "unread_input"
names = ["sw_state[18]", "sw_state[19]", "sw_state[20]", "sw_state[21]", "sw_state[22]", "sw_state[23]", "sw_state[24]", "sw_state[25]", "sw_state[26]", "sw_state[27]", "sw_state[28]", "sw_state[29]", "sw_state[30]", "sw_state[31]", "sw_state[32]", "sw_state[33]", "sw_state[34]", "sw_state[35]", "sw_state[36]", "sw_state[37]", "sw_state[38]", "sw_state[39]", "sw_state[40]", "sw_state[41]", "sw_state[42]", "sw_state[43]", "sw_state[44]", "sw_state[45]", "sw_state[46]", "sw_state[47]"]
reason = "switch sets of contexts 6 to 15, which do not exist with three engines"

# Clock-domain crossings of the functional mode. Scan shifts inside one
# clock per chain, and test mode takes every reset from its pin.

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "the core reset asserts at once and is released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1_q", "u_fabric_reset_sync.stage2_q"]
modes = ["func"]
reason = "the fabric reset asserts at once and is released through a two-flop synchronizer on fabric_clk"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_slave.ready_q", "u_ahb_slave.error_q", "u_ahb_slave.answered_q"]
modes = ["func"]
reason = "the AHB response register (and its flag of an OKAY answer from the bridge) runs on the raw pin so that a transfer in the cycles before the synchronized reset ends gets ERROR (interface, Resets); AHB-Lite releases HRESETn in step with HCLK, and the pin's recovery to these flops is timed within the 6.25 ns reset bound"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_cfg_bridge.u_fabric.core_pin_q"]
modes = ["func"]
reason = "the bridge's abort flop samples the core reset pin as data, and it is the only fabric flop that the pin reaches, so every fabric flop that acts on a core reset (the slave's response, the bridge's pending and request flags) sees one registered value and none can take the assertion in a different cycle from another; it is a single stage because a waiting transfer must end with ERROR within 3 fabric edges (interface, Resets), and a metastable sample has most of the 20 ns fabric cycle to settle before anything samples it; at the release its output is gated by the synchronized open flag of the core, which is 0 when the minimum 80 ns reset ends and stays 0 until the core has reopened, so a release near an edge cannot reach any other flop; the bridge_core and reset_core runs and the timed bridge simulation (bridge-phase) check the abort at every phase"

# bridge handshake: request and answer toggles, and each side's open flag
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.u_fabric.request_q", "u_cfg_bridge.u_fabric.open_q"]
reason = "the request toggle and the fabric's open flag, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.u_core.answer_q", "u_cfg_bridge.u_core.open_q"]
reason = "the answer toggle and the core's open flag, each into a two-flop synchronizer on fabric_clk"

# bridge data, held still while the other side takes it
[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.u_fabric.address_q", "u_cfg_bridge.u_fabric.write_q", "u_cfg_bridge.u_fabric.wdata_q"]
reason = "the held request is written before its toggle and stays still until the answer, and the core takes it only after the synchronized request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.u_core.answer_rdata_q", "u_cfg_bridge.u_core.answer_error_q"]
reason = "the answer is written before its toggle and stays still until the next request, and the slave takes it only after the synchronized answer toggle agrees with its request"
