# ============================================================================
# pilica_ilm_base.toml : top-level settings shared by its configurations
# ============================================================================

design  = "design.json"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pilica_ilm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pilica_ilm.shift.sdc"]

# scan_en timed to every scan flop's SE pin and clock-gate test enable,
# within one period of the test clock (constraints, clock.sdc)
[[mode]]
name    = "capture"
sdc     = ["constraints/pilica_ilm.capture.sdc"]
corners = ["SS", "FF"]

[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan, clock and reset ports in func: scan_in takes the header budget and
# scan_out the result budget (specification, section 13)
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "scan_en"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "clk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "rst_n"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Capture mode at the test clock: the shift mode's budgets (specification,
# section 13.2)
[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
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

# Reset pin
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "rst_n is asynchronous at the pin and reaches only the two-stage synchronizer"

# Slice outputs that the specification holds at 0. The slice's timing view
# gives them a constant function and no arc, so they arrive untimed.
[[crossing]]
scheme = "static"
from   = ["u_slice*.lkp_strip"]
to     = ["u_expansion.lkp*_strip"]
reason = "bits 3:2 of a slice's strip count are 0, since a slice pops at most two entries (specification, section 4.4, Window rewrite)"

[[crossing]]
scheme = "static"
from   = ["u_slice*.lkp_flags"]
to     = ["u_expansion.lkp*_flags"]
reason = "flag bit 4 is reserved and 0 (specification, section 4.7, table Result flags)"
