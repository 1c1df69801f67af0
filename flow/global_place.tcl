# ============================================================================
# global_place.tcl
# Port registers, scan chains and scan enable after global placement
# ============================================================================

set flow_dir [file dirname [info script]]

source [file join $flow_dir place_port_registers.tcl]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir scan_enable_tree.tcl]
