# ============================================================================
# pilica_ilm_coverage.toml : coverage exclusions of pilica_ilm
# ============================================================================

# The north decoder turns a range-register command with index 3 into a bad
# command (op 3), and only a write or raw write loads the range registers, so
# the write case never sees index 3.
[[coverage.exclude]]
module = "ilm_slice"
text   = ["default: begin"]
reason = "a range write with index 3 is a bad command and never reaches the range registers"
