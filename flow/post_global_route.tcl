# ============================================================================
# post_global_route.tcl
# Timing and area after global routing and repair
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
report_stage_timing "after global routing"
