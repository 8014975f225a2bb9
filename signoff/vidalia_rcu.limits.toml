# Vidalia-RCU sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size at LANES = 4, as the plan sets it after trial synthesis: about 85,000 cells. The requirements'
# estimate is about 51,000 at four lanes (85,000 at eight, less about 40%). The sign-off bars the synthesized
# count at 1.5 times the setting.
cells = 85000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop: the specification takes 2.0 mW per two-port macro and 3.5 mW per 256x128.
# The sign-off adds macro_mw to each macro's Liberty power on the workload. The fakeregfile views
# already give more than 2.0 mW, so nothing is added to them; the fakeram_256x128 view gives well
# under 3.5 mW, so 3.5 mW is added to it.
[power]
macro_mw = { fakeram_256x128 = 3.5 }

# Clocks, by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Clock ports
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

# Core-facing ports: retire, verdict and restore
[[timing.port]]
name = ["a_ret_*", "b_ret_*", "a_vrd_*", "b_vrd_*", "a_rst_*", "b_rst_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Core-facing ports: undo log and replay
[[timing.port]]
name = ["a_log_*", "b_log_*", "a_rpl_*", "b_rpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# RAS error output
[[timing.port]]
name = ["ras_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.390]
load_ff = 4.0

# AHB-Lite slave, on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Other ports in func and mbist: test controller and resets
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, latency and MBIST length, from FIGURE lines of the testbench
# LANES = 4: each direction verifies one record a lane and cycle
[[goal]]
figure = "bench_verify_rate"
min = 4.0

[[goal]]
figure = "bench_checkpoint_rate"
min = 4.0

[[goal]]
figure = "bench_max_verdict_latency"
max = 6

[[goal]]
figure = "bench_max_mbist_cycles"
max = 49999

# Outline at RTL freeze (LANES = 4): 62% starting utilization of the scan-inserted netlist at 1.5:1,
# die 178.416 x 267.840 um
[[goal]]
figure = "die_area_um2"
max = 47787
