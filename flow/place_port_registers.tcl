# ============================================================================
# place_port_registers.tcl
# Port registers of each interface placed beside their pins
# ============================================================================

# Each interface's port registers are fixed in a block of slots in front of
# its pins through global placement, so that their logic is drawn towards
# them and the clock tree can give each group leaves of its own. Moved only
# after global placement, they left their logic behind (-126.6 ps between
# two history registers).
source [file join [file dirname [info script]] port_registers.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Slot pitch along the edge and across it, in um
set slot_along  2.0
set slot_across 0.54
set edge_gap    0.54

# Pin position along its edge, and the edge
proc pin_place {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [[ord::get_db_block] getCoreArea]
  if {$x <= [$core xMin]} {
    return [list west $y]
  }
  if {$y <= [$core yMin]} {
    return [list south $x]
  }
  if {$x >= [$core xMax]} {
    return [list east $y]
  }
  return [list north $x]
}

set placed {}
foreach {interface registers} [port_register_groups] {
  # Mean position of each register's port pins
  set edge ""
  set low  1e12
  set high -1e12
  set along {}
  foreach {group pattern} $::port_interfaces {
    if {$group ne $interface} {
      continue
    }
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      lassign [pin_place $bterm] side position
      set edge $side
      set low  [expr {min($low, $position)}]
      set high [expr {max($high, $position)}]
      foreach name [port_path_registers $bterm] {
        dict lappend along $name $position
      }
    }
  }
  if {$edge ni {south west}} {
    utl::error FLW 930 "port registers of $interface: pins on the $edge edge are not handled"
  }

  set keyed {}
  foreach name $registers {
    if {[dict exists $placed $name]} {
      continue
    }
    dict set placed $name $interface
    set positions [dict get $along $name]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$positions] / [llength $positions]}] $name]
  }
  set keyed [lsort -real -index 0 $keyed]
  set count [llength $keyed]
  if {$count == 0} {
    continue
  }

  # Columns along the pins' span, rows enough for every register
  set span    [expr {double($high - $low) / $dbu + 2 * $slot_along}]
  set columns [expr {max(1, int($span / $slot_along))}]
  set rows    [expr {($count + $columns - 1) / $columns}]
  set columns [expr {($count + $rows - 1) / $rows}]
  set start   [expr {($low + $high) / 2.0 / $dbu - ($columns - 1) * $slot_along / 2.0}]

  set index 0
  foreach entry $keyed {
    set inst   [$block findInst [lindex $entry 1]]
    set column [expr {$index / $rows}]
    set row    [expr {$index % $rows}]
    set along_um  [expr {$start + $column * $slot_along}]
    set across_um [expr {$edge_gap + $row * $slot_across}]
    if {$edge eq "south"} {
      set x [expr {round($along_um * $dbu)}]
      set y [expr {[$core yMin] + round($across_um * $dbu)}]
    } else {
      set x [expr {[$core xMin] + round($across_um * $dbu)}]
      set y [expr {round($along_um * $dbu)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "place_port_registers: %-10s %3d registers in %d columns of %d along the %s edge" \
          $interface $count $columns $rows $edge]
}
