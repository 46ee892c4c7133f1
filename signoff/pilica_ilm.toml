# ============================================================================
# pilica_ilm.toml : sign-off configuration of pilica_ilm
# ============================================================================

include = ["signoff/pilica_ilm.limits.toml", "signoff/pilica_ilm_base.toml", "signoff/pilica_ilm_coverage.toml", "signoff/pilica_ilm_bumps.toml"]

# Routed views of the flow
[files]
synth = "build/flow/pilica_ilm/results/asap7/pilica_ilm/base/1_2_yosys.v"
odb   = "build/flow/pilica_ilm/results/asap7/pilica_ilm/base/6_final.odb"
gds   = "build/flow/pilica_ilm/results/asap7/pilica_ilm/base/6_final.gds"

# Partitions, by the abstracts of their routed databases
[[macro]]
name  = "ilm_slice"
lef   = "build/flow/ilm_slice/abstract/ilm_slice.lef"
gds   = "build/flow/ilm_slice/abstract/ilm_slice.gds"
lib   = { slow = "build/flow/ilm_slice/abstract/ilm_slice_slow.lib", typical = "build/flow/ilm_slice/abstract/ilm_slice_typical.lib", fast = "build/flow/ilm_slice/abstract/ilm_slice_fast.lib" }

[[macro]]
name  = "ilm_expansion"
lef   = "build/flow/ilm_expansion/abstract/ilm_expansion.lef"
gds   = "build/flow/ilm_expansion/abstract/ilm_expansion.gds"
lib   = { slow = "build/flow/ilm_expansion/abstract/ilm_expansion_slow.lib", typical = "build/flow/ilm_expansion/abstract/ilm_expansion_typical.lib", fast = "build/flow/ilm_expansion/abstract/ilm_expansion_fast.lib" }

