# ============================================================================
# post_final.tcl
# Extracted timing at each corner after the final report
# ============================================================================

# The final report reads the SPEF once, which leaves the fast corner's hold
# a few ps off. It is read again for each corner here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] stage_report.tcl]
report_stage_timing "extracted, final"
