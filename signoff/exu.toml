# ----------------------------------------------------------------------------
# exu.toml
# Sign-off configuration of the EXU top level
# ----------------------------------------------------------------------------

include = "signoff/exu.limits.toml"
design  = "design.json"
patience = 4

# axi_clk is clk divided by two from the same source, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# The flow's results; an ECO's final database is signed off with
# -D results=build/eco/exu/work/results/asap7/exu/base
[vars]
results = "build/flow/exu/results/asap7/exu/base"

[files]
synth = "build/flow/exu/results/asap7/exu/base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# The hardened cluster, by the routed cluster's layout and the views that
# the top flow was built with (one Liberty session for each corner)
[[macro]]
name  = "exu_cluster"
model = ["rtl/exu_cluster.sv"]
lef   = "build/flow/abstract/exu_cluster.lef"
gds   = "build/flow/exu_cluster/results/asap7/exu_cluster/base/6_final.gds"
lib   = { slow = "build/flow/abstract/exu_cluster_slow.lib", fast = "build/flow/abstract/exu_cluster_fast.lib", typical = "build/flow/abstract/exu_cluster_typical.lib" }

# ---------------------------------------------------------------- structure
# The register block answers OKAY or SLVERR only, so bit 0 of each response
# is always low.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR, whose low bit is 0"

# Registers are word addressed and take no protection attribute, and the
# widest register field ends at write data bit 14 (debug tag in bits 8 to 14,
# cluster bits 0 to 5).
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_arprot", "s_axi_awprot",
          "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word addresses, no protection checks, and no register field in write data bits 6, 7 and 15 to 31"

[[mode]]
name = "func"
sdc  = ["constraints/exu.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/exu.scan_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

# Static drop is fed at the supply bumps of flow/exu/bumps.toml, at three
# points on the M9 strap under each 16 um pad. Each cluster instance draws
# the power of the cluster's own sign-off run (the default for a hardened
# block), since its timing view carries no power.
[power]
sources.VDD = [
  ["M9", 21.5, 13.5], ["M9", 21.5, 19.5], ["M9", 21.5, 25.5], ["M9", 21.5, 63.5], ["M9", 21.5, 69.5], ["M9", 21.5, 75.5],
  ["M9", 21.5, 113.5], ["M9", 21.5, 119.5], ["M9", 21.5, 125.5], ["M9", 21.5, 163.5], ["M9", 21.5, 169.5], ["M9", 21.5, 175.5],
  ["M9", 21.5, 213.5], ["M9", 21.5, 219.5], ["M9", 21.5, 225.5], ["M9", 21.5, 263.5], ["M9", 21.5, 269.5], ["M9", 21.5, 275.5],
  ["M9", 21.5, 313.5], ["M9", 21.5, 319.5], ["M9", 21.5, 325.5], ["M9", 21.5, 363.5], ["M9", 21.5, 369.5], ["M9", 21.5, 375.5],
  ["M9", 21.5, 413.5], ["M9", 21.5, 419.5], ["M9", 21.5, 425.5], ["M9", 21.5, 463.5], ["M9", 21.5, 469.5], ["M9", 21.5, 475.5],
  ["M9", 71.5, 13.5], ["M9", 71.5, 19.5], ["M9", 71.5, 25.5], ["M9", 71.5, 63.5], ["M9", 71.5, 69.5], ["M9", 71.5, 75.5],
  ["M9", 71.5, 113.5], ["M9", 71.5, 119.5], ["M9", 71.5, 125.5], ["M9", 71.5, 163.5], ["M9", 71.5, 169.5], ["M9", 71.5, 175.5],
  ["M9", 71.5, 213.5], ["M9", 71.5, 219.5], ["M9", 71.5, 225.5], ["M9", 71.5, 263.5], ["M9", 71.5, 269.5], ["M9", 71.5, 275.5],
  ["M9", 71.5, 313.5], ["M9", 71.5, 319.5], ["M9", 71.5, 325.5], ["M9", 71.5, 363.5], ["M9", 71.5, 369.5], ["M9", 71.5, 375.5],
  ["M9", 71.5, 413.5], ["M9", 71.5, 419.5], ["M9", 71.5, 425.5], ["M9", 71.5, 463.5], ["M9", 71.5, 469.5], ["M9", 71.5, 475.5],
  ["M9", 121.5, 13.5], ["M9", 121.5, 19.5], ["M9", 121.5, 25.5], ["M9", 121.5, 63.5], ["M9", 121.5, 69.5], ["M9", 121.5, 75.5],
  ["M9", 121.5, 113.5], ["M9", 121.5, 119.5], ["M9", 121.5, 125.5], ["M9", 121.5, 163.5], ["M9", 121.5, 169.5], ["M9", 121.5, 175.5],
  ["M9", 121.5, 213.5], ["M9", 121.5, 219.5], ["M9", 121.5, 225.5], ["M9", 121.5, 263.5], ["M9", 121.5, 269.5], ["M9", 121.5, 275.5],
  ["M9", 121.5, 313.5], ["M9", 121.5, 319.5], ["M9", 121.5, 325.5], ["M9", 121.5, 363.5], ["M9", 121.5, 369.5], ["M9", 121.5, 375.5],
  ["M9", 121.5, 413.5], ["M9", 121.5, 419.5], ["M9", 121.5, 425.5], ["M9", 121.5, 463.5], ["M9", 121.5, 469.5], ["M9", 121.5, 475.5],
  ["M9", 171.5, 13.5], ["M9", 171.5, 19.5], ["M9", 171.5, 25.5], ["M9", 171.5, 63.5], ["M9", 171.5, 69.5], ["M9", 171.5, 75.5],
  ["M9", 171.5, 113.5], ["M9", 171.5, 119.5], ["M9", 171.5, 125.5], ["M9", 171.5, 163.5], ["M9", 171.5, 169.5], ["M9", 171.5, 175.5],
  ["M9", 171.5, 213.5], ["M9", 171.5, 219.5], ["M9", 171.5, 225.5], ["M9", 171.5, 263.5], ["M9", 171.5, 269.5], ["M9", 171.5, 275.5],
  ["M9", 171.5, 313.5], ["M9", 171.5, 319.5], ["M9", 171.5, 325.5], ["M9", 171.5, 363.5], ["M9", 171.5, 369.5], ["M9", 171.5, 375.5],
  ["M9", 171.5, 413.5], ["M9", 171.5, 419.5], ["M9", 171.5, 425.5], ["M9", 171.5, 463.5], ["M9", 171.5, 469.5], ["M9", 171.5, 475.5],
]
sources.VSS = [
  ["M9", 46.5, 13.5], ["M9", 46.5, 19.5], ["M9", 46.5, 25.5], ["M9", 46.5, 63.5], ["M9", 46.5, 69.5], ["M9", 46.5, 75.5],
  ["M9", 46.5, 113.5], ["M9", 46.5, 119.5], ["M9", 46.5, 125.5], ["M9", 46.5, 163.5], ["M9", 46.5, 169.5], ["M9", 46.5, 175.5],
  ["M9", 46.5, 213.5], ["M9", 46.5, 219.5], ["M9", 46.5, 225.5], ["M9", 46.5, 263.5], ["M9", 46.5, 269.5], ["M9", 46.5, 275.5],
  ["M9", 46.5, 313.5], ["M9", 46.5, 319.5], ["M9", 46.5, 325.5], ["M9", 46.5, 363.5], ["M9", 46.5, 369.5], ["M9", 46.5, 375.5],
  ["M9", 46.5, 413.5], ["M9", 46.5, 419.5], ["M9", 46.5, 425.5], ["M9", 46.5, 463.5], ["M9", 46.5, 469.5], ["M9", 46.5, 475.5],
  ["M9", 96.5, 13.5], ["M9", 96.5, 19.5], ["M9", 96.5, 25.5], ["M9", 96.5, 63.5], ["M9", 96.5, 69.5], ["M9", 96.5, 75.5],
  ["M9", 96.5, 113.5], ["M9", 96.5, 119.5], ["M9", 96.5, 125.5], ["M9", 96.5, 163.5], ["M9", 96.5, 169.5], ["M9", 96.5, 175.5],
  ["M9", 96.5, 213.5], ["M9", 96.5, 219.5], ["M9", 96.5, 225.5], ["M9", 96.5, 263.5], ["M9", 96.5, 269.5], ["M9", 96.5, 275.5],
  ["M9", 96.5, 313.5], ["M9", 96.5, 319.5], ["M9", 96.5, 325.5], ["M9", 96.5, 363.5], ["M9", 96.5, 369.5], ["M9", 96.5, 375.5],
  ["M9", 96.5, 413.5], ["M9", 96.5, 419.5], ["M9", 96.5, 425.5], ["M9", 96.5, 463.5], ["M9", 96.5, 469.5], ["M9", 96.5, 475.5],
  ["M9", 146.5, 13.5], ["M9", 146.5, 19.5], ["M9", 146.5, 25.5], ["M9", 146.5, 63.5], ["M9", 146.5, 69.5], ["M9", 146.5, 75.5],
  ["M9", 146.5, 113.5], ["M9", 146.5, 119.5], ["M9", 146.5, 125.5], ["M9", 146.5, 163.5], ["M9", 146.5, 169.5], ["M9", 146.5, 175.5],
  ["M9", 146.5, 213.5], ["M9", 146.5, 219.5], ["M9", 146.5, 225.5], ["M9", 146.5, 263.5], ["M9", 146.5, 269.5], ["M9", 146.5, 275.5],
  ["M9", 146.5, 313.5], ["M9", 146.5, 319.5], ["M9", 146.5, 325.5], ["M9", 146.5, 363.5], ["M9", 146.5, 369.5], ["M9", 146.5, 375.5],
  ["M9", 146.5, 413.5], ["M9", 146.5, 419.5], ["M9", 146.5, 425.5], ["M9", 146.5, 463.5], ["M9", 146.5, 469.5], ["M9", 146.5, 475.5],
  ["M9", 196.5, 13.5], ["M9", 196.5, 19.5], ["M9", 196.5, 25.5], ["M9", 196.5, 63.5], ["M9", 196.5, 69.5], ["M9", 196.5, 75.5],
  ["M9", 196.5, 113.5], ["M9", 196.5, 119.5], ["M9", 196.5, 125.5], ["M9", 196.5, 163.5], ["M9", 196.5, 169.5], ["M9", 196.5, 175.5],
  ["M9", 196.5, 213.5], ["M9", 196.5, 219.5], ["M9", 196.5, 225.5], ["M9", 196.5, 263.5], ["M9", 196.5, 269.5], ["M9", 196.5, 275.5],
  ["M9", 196.5, 313.5], ["M9", 196.5, 319.5], ["M9", 196.5, 325.5], ["M9", 196.5, 363.5], ["M9", 196.5, 369.5], ["M9", 196.5, 375.5],
  ["M9", 196.5, 413.5], ["M9", 196.5, 419.5], ["M9", 196.5, 425.5], ["M9", 196.5, 463.5], ["M9", 196.5, 469.5], ["M9", 196.5, 475.5],
]

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "exu_regs"
text   = ["default: begin"]
reason = "state_q is reset to IDLE by axi_rst_n and every arm sets state_d to one of the six state_t codes, so the codes 6 and 7 that select this arm never occur after reset"
