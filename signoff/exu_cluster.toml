# ----------------------------------------------------------------------------
# exu_cluster.toml
# Sign-off configuration of the hardened cluster
# ----------------------------------------------------------------------------

include = "signoff/exu_cluster.limits.toml"
design  = "designs/exu_cluster.json"

# The flow's results; an ECO's final database is signed off with
# -D results=build/eco/exu_cluster/work/results/asap7/exu_cluster/base
[vars]
results = "build/flow/exu_cluster/results/asap7/exu_cluster/base"

[files]
synth = "build/flow/exu_cluster/results/asap7/exu_cluster/base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc  = ["constraints/exu_cluster.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/exu_cluster.scan_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

# ---------------------------------------------------------------- port budgets
# The cluster port budgets of the specification: each input's latest and
# earliest arrival, and the external part of the cycle at each output. The
# earliest arrivals hold in both modes, since the top's wiring sets them.
[[timing.port]]
name     = "issue_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.010, 0.860]

[[timing.port]]
name     = "issue_index*"
modes    = ["func", "scan_shift"]
input_ns = [0.020, 0.790]

[[timing.port]]
name     = "dispatch_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.030, 0.850]

[[timing.port]]
name     = "dispatch_index*"
modes    = ["func", "scan_shift"]
input_ns = [0.030, 0.880]

[[timing.port]]
name     = "dispatch_payload*"
modes    = ["func", "scan_shift"]
input_ns = [0.040, 0.925]

[[timing.port]]
name      = "issue_ready"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.850]

[[timing.port]]
name      = "issue_hold"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.965]

[[timing.port]]
name      = "wakeup_valid"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.920]

[[timing.port]]
name      = "wakeup_tag*"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.970]

[[timing.port]]
name      = "result_valid"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "result_tag*"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "result_data*"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "result_parity"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "pending_r_valid"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.920]

[[timing.port]]
name      = "pending_r_tag*"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.920]

[[timing.port]]
name      = "pending_p_valid"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.920]

[[timing.port]]
name      = "pending_p_tag*"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.920]

[[timing.port]]
name     = "peer_pending_r_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.060, 0.700]

[[timing.port]]
name     = "peer_pending_r_tag*"
modes    = ["func", "scan_shift"]
input_ns = [0.060, 0.700]

[[timing.port]]
name     = "peer_pending_p_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.060, 0.700]

[[timing.port]]
name     = "peer_pending_p_tag*"
modes    = ["func", "scan_shift"]
input_ns = [0.060, 0.700]

[[timing.port]]
name     = "peer_result_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.060, 0.720]

[[timing.port]]
name     = "peer_result_tag*"
modes    = ["func", "scan_shift"]
input_ns = [0.055, 0.720]

[[timing.port]]
name     = "spine_valid"
modes    = ["func", "scan_shift"]
input_ns = [-0.035, 0.450]

[[timing.port]]
name     = "spine_tag*"
modes    = ["func", "scan_shift"]
input_ns = [-0.063, 0.460]

[[timing.port]]
name     = "spine_data*"
modes    = ["func", "scan_shift"]
input_ns = [-0.052, 0.280]

[[timing.port]]
name     = "spine_parity"
modes    = ["func", "scan_shift"]
input_ns = [-0.052, 0.280]

[[timing.port]]
name     = "load_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.005, 0.480]

[[timing.port]]
name     = "load_tag*"
modes    = ["func", "scan_shift"]
input_ns = [0.020, 0.480]

[[timing.port]]
name     = "load_data*"
modes    = ["func", "scan_shift"]
input_ns = [-0.005, 0.300]

[[timing.port]]
name     = "load_parity"
modes    = ["func", "scan_shift"]
input_ns = [-0.015, 0.480]

[[timing.port]]
name     = "load_next_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.020, 0.955]

[[timing.port]]
name     = "load_next_tag*"
modes    = ["func", "scan_shift"]
input_ns = [0.010, 0.965]

[[timing.port]]
name     = "rst_n"
modes    = ["func", "scan_shift"]
input_ns = [0.035, 0.700]

[[timing.port]]
name     = "cluster_enable"
modes    = ["func", "scan_shift"]
input_ns = [0.030, 0.520]

[[timing.port]]
name     = "debug_valid"
modes    = ["func", "scan_shift"]
input_ns = [0.000, 0.520]

[[timing.port]]
name     = "debug_tag*"
modes    = ["func", "scan_shift"]
input_ns = [0.020, 0.520]

[[timing.port]]
name     = "parity_inject*"
modes    = ["func", "scan_shift"]
input_ns = [0.035, 0.520]

[[timing.port]]
name      = "debug_done"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "debug_data*"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "debug_parity_error"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "parity_error_valid"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "parity_error_tag*"
modes     = ["func", "scan_shift"]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
