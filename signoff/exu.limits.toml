# exu: the six-cluster integer execution block, top level

kind = "block"
kit  = "asap7"

# the top's own logic is planned at about 11,000 cells; the ceiling is twice that
cells = 22000

[limits]
# the block's 2.5% static drop is split between the levels: 1.5% here, 1.0% in exu_cluster
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ---------------------------------------------------------------- ports
# scheduler: issue in, ready and hold out
[[timing.port]]
name      = "issue_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.560]

# scheduler: payload write
[[timing.port]]
name     = "dispatch_*"
modes    = ["func"]
input_ns = [0.0, 0.500]

# scheduler: wakeup
[[timing.port]]
name      = "wakeup_*"
modes     = ["func"]
output_ns = [0.0, 0.560]

# load-store unit: load return
[[timing.port]]
name     = "load_*"
modes    = ["func"]
input_ns = [0.0, 0.625]

# reorder buffer: results
[[timing.port]]
name      = "result_*"
modes     = ["func"]
output_ns = [0.0, 0.560]

# AXI4-Lite register slave, on axi_clk
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

# AXI reset, on axi_clk
[[timing.port]]
name     = "axi_rst_n"
modes    = ["func"]
input_ns = [0.0, 1.250]

# core reset, scan ports and any other port in func mode: half the core period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# every port in scan shift: half the shift period
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in every mode, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_ops_per_cycle"
min    = 6.0

[[goal]]
figure = "bench_load_writes_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_local_chain_cycles_per_op"
max    = 1.0

[[goal]]
figure = "bench_remote_chain_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_issue_to_result_cycles"
max    = 5

# ---------------------------------------------------------------- outline
# fixed at RTL freeze: six clusters at the partition's outline, the spine,
# and channels of at most 12 um (220.05 um x 495.45 um at freeze)
[[goal]]
figure = "die_area_um2"
max    = 110000
