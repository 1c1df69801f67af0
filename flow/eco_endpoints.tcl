# ============================================================================
# eco_endpoints.tcl
# Hold endpoints that the ECO steps mend
# ============================================================================

# The scan enable and the ports are held or budgeted apart at sign-off, so
# their hold checks in the flow's view are not mended by the ECO.
proc judged_endpoint {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property $pin lib_pin_name] ne "SE"}]
}
