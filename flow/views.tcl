# ============================================================================
# views.tcl
# Hand-off timing, parasitic and abstract views, one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------

set library_lists {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three files differ only
# by name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The view SDC has no driving cell on the ports, which would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
source $views/view_timing.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
