# ============================================================================
# global_place.tcl
# Port registers, scan chains and scan_en after global placement
# ============================================================================

set flow_dir [file dirname [info script]]

# Port registers, held through global placement, released for legalization
source [file join $flow_dir port_registers.tcl]
set released 0
foreach {interface names} [port_register_groups] {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}
puts "global_place: $released port registers released"

source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir scan_enable_tree.tcl]
