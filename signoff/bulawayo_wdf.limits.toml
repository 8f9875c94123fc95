# Bulawayo-WDF sign-off limits, from the block specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 100,000 cells; the bar is twice that, since
# synthesis settings alone move the count by half
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# clocks: functional periods, scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# functional port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["sw_state*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan shift: every port is held to a quarter of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load at every port, in both modes
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: worst step of both contexts of an engine, and the adaptor loop
[[goal]]
figure = "bench_max_step_cycles"
max = 160

[[goal]]
figure = "bench_max_loop_cycles"
max = 8

# outline fixed at RTL freeze: 60% utilization of the base netlist as placed,
# over the core less the keep-out, at 1.6:1 (die 4.475 mm2, under 7 mm2)
[[goal]]
figure = "die_area_um2"
max = 4475000
