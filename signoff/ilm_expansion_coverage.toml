# ============================================================================
# ilm_expansion_coverage.toml : coverage exclusions of ilm_expansion
# ============================================================================
