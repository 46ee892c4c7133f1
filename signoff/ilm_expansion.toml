# ============================================================================
# ilm_expansion.toml : sign-off configuration of ilm_expansion
# ============================================================================

include = ["signoff/ilm_expansion.limits.toml", "signoff/ilm_expansion_coverage.toml"]
design  = "designs/ilm_expansion.json"

# Routed views of the flow
[files]
synth = "build/flow/ilm_expansion/results/asap7/ilm_expansion/base/1_2_yosys.v"
odb   = "build/flow/ilm_expansion/results/asap7/ilm_expansion/base/6_final.odb"
gds   = "build/flow/ilm_expansion/results/asap7/ilm_expansion/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ilm_expansion.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilm_expansion.shift.sdc"]

# scan_en timed to every scan flop's SE pin and clock-gate test enable,
# within one period of the test clock (constraints, clock.sdc)
[[mode]]
name    = "capture"
sdc     = ["constraints/ilm_expansion.capture.sdc"]
corners = ["SS", "FF"]

[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Partition budgets: 60% of the period at -max, -33 ps at -min (specification, section 13),
# and +30 ps at -min for the lookup crossing (specification, section 13.3)
[[timing.port]]
name      = "lkp*"
modes     = ["func"]
input_ns  = [0.030, 0.5328]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "lkp*"
modes     = ["shift"]
input_ns  = [0.030, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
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
name      = "lkp*"
modes     = ["capture"]
input_ns  = [0.030, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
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
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The partition's own bench, beside the top's bench named in designs/ilm_expansion.json.
# It drives the lkpK_* ports directly, with slots that the slices never send
# (punts and drops with lkp_bind_valid set), and checks the resK_* ports against
# the specification. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top      = "ilm_expansion_tb"
files    = ["rtl/pilica_pkg.sv", "tb/ilm_expansion_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
