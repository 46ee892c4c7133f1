# ============================================================================
# resize_post.tcl : setup repair before detailed placement
# ============================================================================

# The stock placement repairs only slew, load and fanout. Long nets from the
# top's strips to its pins need sizing and buffering as well, so setup is
# repaired once here and detailed placement then legalizes the changes.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
