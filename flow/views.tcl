# ============================================================================
# views.tcl
# Hand-off timing model, one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set start  [clock seconds]

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------

set library_lists {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The hand-off SDC of mode func, without driving cells on the ports, which
# would otherwise be counted into every arc of the model. It is read as
# sign-off reads it, with scan_en held low.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(VIEW_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIBERTY)
puts "views: $corner model written in [expr {[clock seconds] - $start}] s"
