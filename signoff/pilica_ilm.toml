# ============================================================================
# pilica_ilm.toml : sign-off configuration of pilica_ilm
# ============================================================================

include = ["signoff/pilica_ilm.limits.toml", "signoff/pilica_ilm_base.toml"]

# Partitions, by their placed abstracts
[[macro]]
name  = "ilm_slice"
lef   = "build/flow/ilm_slice/abstract/ilm_slice.lef"
lib   = { slow = "build/flow/ilm_slice/abstract/ilm_slice_slow.lib", fast = "build/flow/ilm_slice/abstract/ilm_slice_fast.lib" }

[[macro]]
name  = "ilm_expansion"
lef   = "build/flow/ilm_expansion/abstract/ilm_expansion.lef"
lib   = { slow = "build/flow/ilm_expansion/abstract/ilm_expansion_slow.lib", fast = "build/flow/ilm_expansion/abstract/ilm_expansion_fast.lib" }

