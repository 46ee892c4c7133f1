# ============================================================================
# ilm_slice.toml : sign-off configuration of ilm_slice
# ============================================================================

include = ["signoff/ilm_slice.limits.toml", "signoff/ilm_slice_coverage.toml"]
design  = "designs/ilm_slice.json"

# Routed views of the flow
[files]
synth = "build/flow/ilm_slice/results/asap7/ilm_slice/base/1_2_yosys.v"
odb   = "build/flow/ilm_slice/results/asap7/ilm_slice/base/6_final.odb"
gds   = "build/flow/ilm_slice/results/asap7/ilm_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ilm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilm_slice.shift.sdc"]

# scan_en timed to every scan flop's SE pin and clock-gate test enable,
# within one period of the test clock (constraints, clock.sdc)
[[mode]]
name    = "capture"
sdc     = ["constraints/ilm_slice.capture.sdc"]
corners = ["SS", "FF"]

[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Partition budgets: 60% of the period at -max, -33 ps at -min (specification, section 13),
# and -21 ps at -min for the header crossing (specification, section 13.3)
[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [-0.021, 0.5328]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "hdr_*"
modes     = ["shift"]
input_ns  = [-0.021, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The lookup crossing binds the launching side too: the outputs arrive at
# least 60 ps after the slice's mean clock, the expansion partition's +30 ps
# plus 20 ps of tap spread and 10 ps between partition latencies
# (specification, section 13.3)
[[timing.port]]
name      = "lkp_*"
modes     = ["func"]
output_ns = [-0.060, 0.5328]
load_ff   = 10

[[timing.port]]
name      = "lkp_*"
modes     = ["shift"]
output_ns = [-0.060, 6.0]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.033, 0.5328]
output_ns = [0.0, 0.5328]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.033, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "hdr_*"
modes     = ["capture"]
input_ns  = [-0.021, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "lkp_*"
modes     = ["capture"]
output_ns = [-0.060, 6.0]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [-0.033, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Outputs that the specification holds at 0 in every slice result
[[allow]]
what   = "constant_output"
names  = ["lkp_strip[2]", "lkp_strip[3]"]
reason = "a slice pops at most two entries (specification, section 4.4, Window rewrite), so its strip count is 0 to 2; the expansion partition adds the remainder"

[[allow]]
what   = "constant_output"
names  = ["lkp_flags[4]"]
reason = "flag bit 4 is reserved and 0 (specification, section 4.7, table Result flags)"
