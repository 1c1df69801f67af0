# ============================================================================
# check_grid.tcl
# Supply connectivity after detailed placement
# ============================================================================

# Tie cells are placed only by global placement, so the grid is judged here
# rather than after pdngen. check_power_grid stops the flow on an open.
foreach supply {VDD VSS} {
    check_power_grid -net $supply
}
