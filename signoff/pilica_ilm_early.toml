# ============================================================================
# pilica_ilm_early.toml : top-level early checks before the partitions exist
# ============================================================================

# CI synthesizes the top without placing the partitions, so their abstracts
# do not exist there. Paths into the partitions are then left to the full run.
name    = "pilica_ilm"
include = ["signoff/pilica_ilm.limits.toml", "signoff/pilica_ilm_base.toml"]

# Partitions, by their RTL ports alone
[[macro]]
name = "ilm_slice"

[[macro]]
name = "ilm_expansion"
