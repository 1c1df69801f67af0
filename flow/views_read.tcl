# ============================================================================
# views_read.tcl
# Hand-off netlist, parasitics and one mode's SDC read alone
# ============================================================================

set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set start [clock seconds]

# ----------------------------------------------------------------------------
# Kit views and the hand-off netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_verilog $views/allerion_rdc.v
link_design allerion_rdc
read_spef $views/allerion_rdc_TT.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Nothing outside the hand-off set is defined in this session, so an SDC
# that still needs the sign-off SDC procedures stops here.
if {[info commands at_mean_arrival] ne ""} {
  error "views_read: the sign-off SDC procedures are loaded"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $views/allerion_rdc_$mode.sdc

report_parasitic_annotation
puts [format "views_read: %s at TT, worst setup %.1f ps, worst hold %.1f ps, read in %d s" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [expr {[clock seconds] - $start}]]
