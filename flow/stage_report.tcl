# ============================================================================
# stage_report.tcl
# Worst setup and hold per corner, and area
# ============================================================================

proc report_stage_timing {title} {
  puts "=== $title"
  foreach corner $::env(CORNERS) {
    puts "--- corner $corner, setup"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    puts "--- corner $corner, hold"
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
