# ============================================================================
# eco_shift_hold.tcl
# Hold endpoints of mode shift for the buffer step
# ============================================================================
#
# The buffer step times mode func only. Paths that only mode shift times,
# such as the reset ports into the other clock's registers, are listed
# here at the fast corner with sign-off's parasitics, so that the buffer
# step can pad their endpoints where func setup allows.

set database  $::env(ECO_DATABASE)
set margin    [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 10.0}]
set library   /opt/orfs/flow/platforms/asap7/lib/NLDM

# Fast corner
foreach vt {L R SL} {
  foreach view {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $library/asap7sc7p5t_[format $view ${vt}VT_FF_nldm]
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeregfile_128x64.lib

read_db $database
read_spef $::env(ECO_SPEF_FAST)
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc constraints/allerion_rdc_shift.sdc

source [file join [file dirname [info script]] eco_endpoints.tcl]

set listed 0
set handle [open $::env(ECO_SHIFT_HOLD) w]
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
  set endpoint [get_property $path endpoint]
  if {[judged_endpoint $endpoint]} {
    puts $handle [format "%s %.2f" [get_full_name $endpoint] [get_property $path slack]]
    incr listed
  }
}
close $handle
puts "shift hold endpoints under $margin ps: $listed"
