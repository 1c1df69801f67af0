# ============================================================================
# route_trial.tcl
# Global route of a clock-tree database, without repair, and its timing
# ============================================================================

# A trial of a clock-tree change before the long routing stage: the flow's
# global routing settings on the database of the clock-tree stage, then
# slack, the spread of the port registers' clock arrivals about each
# clock's mean, and slew misses, all with global-route parasitics. Nothing
# is repaired, so the slacks are those that the routing stage starts from.
# RESULTS_DIR holds the database, TRIAL_DIR takes the congestion report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow global_route.tcl]
global_route -congestion_report_file [file join $::env(TRIAL_DIR) congestion.rpt]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source [file join $root flow stage_report.tcl]
report_stage_timing "route trial, before repair"

# Port registers: latest clock arrival over the loaded corners, by clock and
# interface, about the clock's mean
source [file join $root flow port_registers.tcl]
set groups [port_register_groups]
set arrivals {}
foreach {interface names} $groups {
  foreach name $names {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      error "route_trial: port register $name has no clock pin"
    }
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    dict lappend arrivals $clock [list $interface $name [get_property $pin arrival_max_rise]]
  }
}
dict for {clock entries} $arrivals {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 2]}]
  }
  set mean [expr {$sum / [llength $entries]}]
  set spread {}
  foreach entry $entries {
    lassign $entry interface name arrival
    dict lappend spread $interface [expr {$arrival - $mean}]
  }
  puts [format "route_trial: port clock %s, %d registers, mean %.1f ps" $clock [llength $entries] $mean]
  dict for {interface offsets} $spread {
    puts [format "route_trial:   %-10s %3d registers, %+6.1f to %+6.1f ps" $interface [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

report_check_types -max_slew -violators
