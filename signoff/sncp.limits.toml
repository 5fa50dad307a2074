# Alturas-SNCP: the specification's limits for the level sncp
kind = "block"
kit = "asap7"

# Twice the first estimate of 48,000 cells; the size check allows 1.5 times this figure
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power assumed for static IR drop
[power]
macro_mw = { "fakeram7_256x256" = 4.0, "ram_1r1w_128x64" = 1.5 }

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# West edge: working and protect streams, defect status
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "p_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "dst_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# East edge: egress mapper
[[timing.port]]
name = "eg_req_*"
modes = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = "eg_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.612]

# South edge: register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan shift on scan_clk
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput and egress latency from the testbench's workload run
[[goal]]
figure = "bench_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_latency_cycles"
max = 8

# Outline at RTL freeze: 53% utilization, core 227.664 x 319.680 um, die 231.984 x 324.000 um
[[goal]]
figure = "die_area_um2"
max = 75163
