# exu_cluster: the hardened execution cluster, placed six times by exu

kind = "block"
kit  = "asap7"

# planned size is about 28,000 cells; the ceiling is twice that
cells = 56000

[limits]
# the block's 2.5% static drop is split between the levels: 1.0% here, 1.5% in exu
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 2.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ---------------------------------------------------------------- outline
# fixed at RTL freeze: the 2:1 outline that gives 46% utilization
# (78.84 um x 157.68 um)
[[goal]]
figure = "die_area_um2"
max    = 12432
