# ============================================================================
# pilica_ilm.toml : sign-off configuration of pilica_ilm
# ============================================================================

include = "signoff/pilica_ilm.limits.toml"
design  = "design.json"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pilica_ilm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pilica_ilm.shift.sdc"]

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

# Partitions, by their placed abstracts
[[macro]]
name  = "ilm_slice"
lef   = "build/flow/ilm_slice/abstract/ilm_slice.lef"
lib   = { slow = "build/flow/ilm_slice/abstract/ilm_slice_slow.lib", fast = "build/flow/ilm_slice/abstract/ilm_slice_fast.lib" }

[[macro]]
name  = "ilm_expansion"
lef   = "build/flow/ilm_expansion/abstract/ilm_expansion.lef"
lib   = { slow = "build/flow/ilm_expansion/abstract/ilm_expansion_slow.lib", fast = "build/flow/ilm_expansion/abstract/ilm_expansion_fast.lib" }

# Reset pin
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "rst_n is asynchronous at the pin and reaches only the two-stage synchronizer"
