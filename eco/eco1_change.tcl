# ============================================================================
# eco1_change.tcl
# Release 1.1 functional ECO and spare cells
# ============================================================================

set prefix eco1_

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
remove_fillers
source $::env(SET_RC_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
puts "start: $start_cells cells after the fillers were removed"

global_route -start_incremental

# Cells and nets whose connections change, for placement and routing
set new_cells    {}
set touched_nets {}
set placed_near  {}

proc touch {net_name} {
  dict set ::touched_nets $net_name 1
}

proc location_of {inst_name} {
  set inst [$::block findInst $inst_name]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {name master near} {
  make_instance $name $master
  lappend ::new_cells $name
  dict set ::placed_near $name $near
  return $name
}

# A tie-low cell at the given place, with its output net, which is returned
proc new_tie {name x y} {
  make_instance $name TIELOx1_ASAP7_75t_R
  set inst [$::block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $name
  set net [odb::dbNet_create $::block ${name}_L]
  [$inst findITerm L] connect $net
  touch ${name}_L
  return $net
}

# ----------------------------------------------------------------------------
# Nets of the start database
# ----------------------------------------------------------------------------

# A start register is found by its RTL name, without the cell-type suffix
# that Yosys appends.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub {\$_\w+_$} $name {} register]} {
    dict set registers [string map {"\\\[" "\[" "\\\]" "\]"} $register] $name
  }
}

proc start_register {register} {
  if {![dict exists $::registers $register]} {
    puts "ERROR: register $register is not in the start database"
    exit 1
  }
  return [dict get $::registers $register]
}

# Placement and repair split a register's output into buffer trees. Of the
# nets that carry the same value, the one whose driver lies nearest the new
# load is used, so no long wire is added to a tree's root.
proc nearest_copy {net target} {
  lassign [location_of $target] x y
  set best $net
  set best_distance 1e18
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [string match *CLK* $master]} {
        continue
      }
      set output [$inst findITerm Y]
      set copy [$output getNet]
      if {$copy eq "NULL"} {
        continue
      }
      lassign [location_of [$inst getName]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
      lappend queue $copy
    }
  }
  return [$best getName]
}

# ----------------------------------------------------------------------------
# Commands of the generated cone script
# ----------------------------------------------------------------------------

proc eco_cell {name master target} {
  set inst_name $::prefix$name
  new_cell $inst_name $master [start_register $target]
  foreach mterm [[[$::block findInst $inst_name] getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set net_name ${inst_name}_[$mterm getName]
      set net [odb::dbNet_create $::block $net_name]
      [[$::block findInst $inst_name] findITerm [$mterm getName]] connect $net
      touch $net_name
    }
  }
}

proc eco_net {name pin} {
  return $::prefix${name}_$pin
}

proc eco_connect {net name pin} {
  [[$::block findInst $::prefix$name] findITerm $pin] connect [$::block findNet $net]
  touch $net
}

proc eco_start_net {name target} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: net $name is not in the start database"
    exit 1
  }
  return [nearest_copy $net [start_register $target]]
}

# The register's data pin leaves its old driver for the copied cone. The old
# net is kept for the release step below.
set released_nets {}
proc eco_drive {register pin net} {
  set inst_name [start_register $register]
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$::block findNet $net]
  touch [$old getName]
  touch $net
  lappend ::released_nets [$old getName]
  puts "register $register: $pin moved from [$old getName] to $net"
}

# ----------------------------------------------------------------------------
# Changed registers: fan-in cones from the patched synthesis
# ----------------------------------------------------------------------------

source $::env(ECO_CONES)

# ----------------------------------------------------------------------------
# ID register: the read-data mux term moves from bit 0 to bit 1
# ----------------------------------------------------------------------------

# The ID term is taken out of s_axi_rdata[0] and put into s_axi_rdata[1] at
# their data pins, so the mux and the swaps that closed it stay as they are.
# The term is the read of address 0x000C in state READ_READY, which is the
# internal s_axi_arready. The address register has only QN, so an address
# bit of 0 reads 1 there.
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  set inst [$block findInst [start_register "u_regs.access_address\[$bit\]"]]
  lappend address [[[$inst findITerm QN] getNet] getName]
}
set arready [[lindex [[[$block findBTerm s_axi_arready] getNet] getITerms] 0] getInst]
set read_ready [[[$arready findITerm A] getNet] getName]
set data0 [start_register "u_regs.s_axi_rdata\[0\]"]
set data1 [start_register "u_regs.s_axi_rdata\[1\]"]

proc id_cell {name master inputs} {
  set inst_name ${::prefix}id_$name
  new_cell $inst_name $master $::data1
  set net [odb::dbNet_create $::block ${inst_name}_Y]
  [[$::block findInst $inst_name] findITerm Y] connect $net
  touch ${inst_name}_Y
  foreach {pin net} $inputs {
    [[$::block findInst $inst_name] findITerm $pin] connect [$::block findNet $net]
    touch $net
  }
  return ${inst_name}_Y
}

set low_a  [id_cell low_a  AND5x1_ASAP7_75t_R [list A [lindex $address 0] B [lindex $address 1] \
  C [lindex $address 4] D [lindex $address 5] E [lindex $address 6]]]
set low_b  [id_cell low_b  AND5x1_ASAP7_75t_R [list A [lindex $address 7] B [lindex $address 8] \
  C [lindex $address 9] D [lindex $address 10] E [lindex $address 11]]]
set low_c  [id_cell low_c  AND4x1_ASAP7_75t_R [list A [lindex $address 12] B [lindex $address 13] \
  C [lindex $address 14] D [lindex $address 15]]]
set high   [id_cell high   NOR2x1_ASAP7_75t_R [list A [lindex $address 2] B [lindex $address 3]]]
set id_read [id_cell read  AND5x1_ASAP7_75t_R [list A $low_a B $low_b C $low_c D $high E $read_ready]]
set id_read_n [id_cell read_n INVx1_ASAP7_75t_R [list A $id_read]]

foreach {register master term} [list $data0 AND2x2_ASAP7_75t_R $id_read_n $data1 OR2x2_ASAP7_75t_R $id_read] {
  set iterm [[$block findInst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  touch [$old getName]
  set bit [expr {$register eq $data0 ? 0 : 1}]
  set net [id_cell data$bit $master [list A [$old getName] B $term]]
  $iterm connect [$block findNet $net]
  puts "register $register: D now $master of [$old getName] and the ID term"
}

# ----------------------------------------------------------------------------
# Released cells
# ----------------------------------------------------------------------------

# A cell whose output lost its last load is released: its inputs are tied
# low and its output left open, and it stays in place as a spare. Its inputs
# can release further cells.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set released_cells {}
set queue $released_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(SDF|DFF|ICG|fake)} [[$driver getMaster] getName]]} {
    continue
  }
  lappend released_cells [$driver getName]
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    touch [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend queue [$pin_net getName]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  }
}
puts "released cells: [llength $released_cells] ([join $released_cells {, }])"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters cover the logic in 10 um bins: each new cluster is chosen at the
# bin that brings the most uncovered logic cells within 25 um, until every
# logic cell is covered. The cluster then moves to the bin of that one and
# its eight neighbours with the most free row area, since a cluster packed
# into the densest logic made the router rip up and lose a neighbouring pin
# (DRT-1231). The move keeps every logic cell within about 30 um.
set reach_um     25.0
set bin_um       10.0
set dbu          [$block getDbUnitsPerMicron]
set bin          [expr {round($bin_um * $dbu)}]
set reach        [expr {$reach_um * $dbu}]
set logic_cells  0
set bins         {}
set free_area    {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set by [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx * $bin < [$box xMax]} {incr bx} {
    set left  [expr {max([$box xMin], $bx * $bin)}]
    set right [expr {min([$box xMax], ($bx + 1) * $bin)}]
    dict incr free_area [list $bx $by] [expr {($right - $left) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [location_of [$inst getName]] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr free_area $key [expr {-[$master getWidth] * [$master getHeight]}]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic_cells
  dict incr bins $key
}

set neighbours {}
set keys [dict keys $bins]
foreach key $keys {
  lassign $key bx by
  set near {}
  foreach other $keys {
    lassign $other ox oy
    if {hypot(($bx - $ox) * $bin, ($by - $oy) * $bin) <= $reach - $bin / 2} {
      lappend near $other
    }
  }
  dict set neighbours $key $near
}

set uncovered $bins
set clusters {}
while {[dict size $uncovered] > 0} {
  set best ""
  set best_count -1
  foreach key $keys {
    set count 0
    foreach other [dict get $neighbours $key] {
      if {[dict exists $uncovered $other]} {
        incr count [dict get $uncovered $other]
      }
    }
    if {$count > $best_count} {
      set best $key
      set best_count $count
    }
  }
  foreach other [dict get $neighbours $best] {
    dict unset uncovered $other
  }
  lassign $best bx by
  set roomiest $best
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set near [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {[dict exists $free_area $near] && [dict get $free_area $near] > [dict get $free_area $roomiest]} {
        set roomiest $near
      }
    }
  }
  lappend clusters $roomiest
}

# About one spare cell per 100 logic cells, in a fixed mix per cluster
set spare_mix {
  INVx2_ASAP7_75t_R    4
  BUFx2_ASAP7_75t_R    3
  NAND2x1_ASAP7_75t_R  3
  NOR2x1_ASAP7_75t_R   3
  AOI21x1_ASAP7_75t_R  2
  OAI21x1_ASAP7_75t_R  2
  AOI22x1_ASAP7_75t_R  1
  OAI22x1_ASAP7_75t_R  1
  XOR2x1_ASAP7_75t_R   2
  SDFHx1_ASAP7_75t_L   2
}
set mix_size [tcl::mathop::+ {*}[dict values $spare_mix]]
puts [format "spare cells: %d clusters of %d cells for %d logic cells (%.2f%%)" [llength $clusters] \
  $mix_size $logic_cells [expr {100.0 * [llength $clusters] * $mix_size / $logic_cells}]]

# The cells of a cluster start on a grid of six columns 2.7 um apart and
# rows 0.81 um apart around its centre, so that legalization spreads them
# instead of packing them into one spot. A tie cell serves eight pins.
set spare_cells {}
set tie_pins_per_cell 8
set column_pitch [expr {round(2.7 * $dbu)}]
set row_pitch    [expr {round(0.81 * $dbu)}]
set index 0
set cluster_members {}
foreach key $clusters {
  set members {}
  lassign $key bx by
  set x [expr {$bx * $bin + $bin / 2}]
  set y [expr {$by * $bin + $bin / 2}]
  set tie_net ""
  set tie_pins $tie_pins_per_cell
  set slot 0
  dict for {master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name ${prefix}spare_${index}
      incr index
      make_instance $name $master
      set inst [$block findInst $name]
      set cell_x [expr {$x + ($slot % 6 - 3) * $column_pitch}]
      set cell_y [expr {$y + ($slot / 6 - 2) * $row_pitch}]
      incr slot
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      lappend spare_cells $name
      lappend members $name
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie_pins >= $tie_pins_per_cell} {
          set tie_net [new_tie ${prefix}spare_tie_[llength $spare_cells] $cell_x $cell_y]
          set tie_pins 0
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_pins
      }
    }
  }
  lappend cluster_members $members
}

# Released cells are tied off in place, each with a tie cell of its own.
foreach name $released_cells {
  lassign [location_of $name] x y
  set tie_net [new_tie ${prefix}released_tie_[llength $spare_cells] $x $y]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
}


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each copied cell starts on its load register, and detailed placement moves
# the new cells alone to the nearest free sites.
foreach name $new_cells {
  lassign [location_of [dict get $placed_near $name]] x y
  [$block findInst $name] setLocation $x $y
  [$block findInst $name] setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_master [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name $new_cells {
  lassign [location_of $name] x y
  lassign [location_of [dict get $placed_near $name]] lx ly
  puts [format "cell %s: %.1f um from %s" $name [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}] \
    [dict get $placed_near $name]]
}

# Every unit's logic cells against the nearest spare cluster
set cluster_points {}
foreach members $cluster_members {
  set sx 0
  set sy 0
  foreach name $members {
    lassign [location_of $name] x y
    incr sx $x
    incr sy $y
  }
  lappend cluster_points [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}
set farthest {}
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set unit other
  regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit
  lassign [location_of [$inst getName]] x y
  set nearest 1e18
  foreach point $cluster_points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {![dict exists $farthest $unit] || $nearest > [dict get $farthest $unit]} {
    dict set farthest $unit $nearest
  }
}
puts "farthest logic cell from a spare cell, by unit:"
foreach unit [lsort [dict keys $farthest]] {
  puts [format "  %-20s %5.1f um" $unit [expr {[dict get $farthest $unit] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name value} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: $rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations after detailed routing: $violations"
set open 0
dict for {name value} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    puts "not routed: $name"
    incr open
  }
}
if {$violations != 0 || $open != 0} {
  puts "ERROR: $violations router violations, $open changed nets not routed"
  exit 1
}
check_antennas

# ----------------------------------------------------------------------------
# Fill, supplies and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Spare cells are marked dont_touch only now, since global_connect skips
# such cells and would leave their supply pins open.
foreach name [concat $spare_cells $released_cells] {
  [$block findInst $name] setDoNotTouch 1
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
puts "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([llength $new_cells] for the change, [llength $spare_cells] spare and tie cells)"
dict for {master count} $added {
  puts [format "  %-24s %d" $master $count]
}
puts "cells released and kept as spares: [llength $released_cells]"

foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "ERROR: instance and net share the name [$inst getName]"
    exit 1
  }
}
write_db $::env(ECO_DATABASE)
write_def [file rootname $::env(ECO_DATABASE)].def
