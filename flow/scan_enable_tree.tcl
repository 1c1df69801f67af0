# ============================================================================
# scan_enable_tree.tcl
# Buffered distribution of scan_en from its west pin
# ============================================================================

# The scan_en tree is built here by location, because repair buffered its
# 9,400 loads by estimated wire length and after detailed routing its last
# stages drove up to 81 SE pins at 375 ps against the 320 ps limit.

set block [ord::get_db_block]
set db    [ord::get_db]

set leaf_loads    12
set branch_loads  6
set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12_ASAP7_75t_L]
if {$leaf_master eq "NULL" || $branch_master eq "NULL"} {
  utl::error FLW 940 "scan enable tree: buffer masters not in the library"
}

source [file join [file dirname [info script]] cluster.tcl]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# The port buffer that placement put in before the stitch still drives the
# clock gates' SE and the loads of the floorplan's scan swap. Its loads join
# the stitched ones on the port net, and the buffer goes.
set port  [$block findBTerm scan_en]
set root  [$port getNet]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      $load disconnect
      $load connect $root
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "scan_enable_tree: port buffer $name taken out"
}

set items {}
foreach iterm [$root getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend items [list $x $y $iterm]
}
set load_count [llength $items]

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set level  0
set master $leaf_master
set limit  $leaf_loads
while {[llength $items] > 1} {
  set next {}
  set index 0
  foreach group [cut_groups $items $limit] {
    lassign [centre $group] x y
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts [format "scan_enable_tree: level %d, %4d buffers (%s)" $level $index [$master getName]]
  set items  $next
  set master $branch_master
  set limit  $branch_loads
  incr level
}

# The root buffer's input stays on the port's net, beside the pin.
set top [lindex $items 0 2]
$top disconnect
set box [$port getBBox]
set core [$block getCoreArea]
set pin_buffer [odb::dbInst_create $block $branch_master scan_enable_buffer_port]
$pin_buffer setLocation [expr {[$core xMin] + 1000}] [expr {([$box yMin] + [$box yMax]) / 2}]
$pin_buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block scan_enable_trunk]
[$pin_buffer findITerm A] connect $root
[$pin_buffer findITerm Y] connect $trunk
$top connect $trunk
puts "scan_enable_tree: $load_count loads below $level levels and a pin buffer"
