# ============================================================================
# clock_sides.tcl
# Clock tree cells moved to the side of the coefficient column they serve
# ============================================================================

# The coefficient column (six SRAMs, M1 to M4 blocked) stands in the middle
# of the core from the top edge down to the channel above the south pins.
# The tree builder does not see it: a branch point that falls on it is
# legalized to its nearer edge, whatever side its sinks are on, and a clock
# gate stays where the placer put it. In run R17 branch buffers on the west
# edge drove leaves on the east side; the global router took such nets round
# the column's foot (262 um for a net of 41 x 46 um), and the placement
# estimates that balanced the tree did not see it. That left 500 ps of slew
# at the leaves and the history port registers 98 ps late at sign-off.
#
# A unit is a chain of tree cells in series (delay buffers, a clock gate and
# its root buffer), ending at the cell that fans out. After the builder:
#   1. a unit whose sinks north of the column's foot all lie on one side
#      moves to that side, next to the column;
#   2. a unit that serves both sides goes across if that cuts the sum over
#      its sinks of the wire into it and out of it by a tenth, a wire between
#      the two sides being counted as routed below the foot;
#   3. a branch that serves one side and hangs from a cell on the other moves
#      to the nearest cell of the same clock gate and depth on its own side;
#   4. the loads that are still across the column from their driver hang on
#      a new buffer below the foot, on their side, so that the wire takes the
#      router's way and the estimates see it.

namespace eval clock_sides {
  variable column
  variable foot_y
  variable nodes
  variable parent
  variable children
  variable sinks
  variable count
  variable side_count
}

# Box of the coefficient column in microns: xmin ymin xmax ymax
proc clock_sides::find_column {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_coef.* [$inst getName]]} {
      continue
    }
    set b [$inst getBBox]
    set edges [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
                    [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                    [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] \
                    [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  if {$box eq {}} {
    error "clock_sides: no coefficient macro (u_coef.*) in the design"
  }
  return $box
}

# W, E or O (below the foot or within the column's span)
proc clock_sides::side {x y} {
  variable column
  lassign $column xmin ymin xmax ymax
  if {$y < $ymin} {
    return O
  }
  if {$x < $xmin} {
    return W
  }
  if {$x > $xmax} {
    return E
  }
  return O
}

# Wire between two points, below the foot where they lie on opposite sides
proc clock_sides::wire {p q} {
  variable foot_y
  lassign $p px py
  lassign $q qx qy
  set sp [side $px $py]
  set sq [side $qx $qy]
  if {($sp eq "W" && $sq eq "E") || ($sp eq "E" && $sq eq "W")} {
    return [expr {abs($px - $qx) + ($py - $foot_y) + ($qy - $foot_y)}]
  }
  return [expr {abs($px - $qx) + abs($py - $qy)}]
}

proc clock_sides::output_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc clock_sides::input_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_sides::is_node {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    return 0
  }
  set output [output_pin $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[[$output getNet] getSigType] eq "CLOCK"}]
}

proc clock_sides::location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set b [$inst getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}] [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]]
}

# Tree cells, their parents, tree children and sink locations
proc clock_sides::build {} {
  variable nodes
  variable parent
  variable children
  variable sinks
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set nodes {}
  set parent {}
  set children {}
  set sinks {}
  foreach inst [$block getInsts] {
    if {[is_node $inst]} {
      dict set nodes [$inst getName] $inst
    }
  }
  dict for {name inst} $nodes {
    dict set children $name {}
    dict set sinks $name {}
  }
  dict for {name inst} $nodes {
    set net [[output_pin $inst] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        continue
      }
      if {[dict exists $nodes [$load getName]] && [input_pin $load] eq $iterm} {
        dict lappend children $name [$load getName]
        dict set parent [$load getName] $name
      } else {
        lassign [$iterm getAvgXY] found x y
        dict lappend sinks $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
}

# Sinks below a node, in all and on each side
proc clock_sides::tally {name} {
  variable children
  variable sinks
  variable count
  variable side_count
  if {[dict exists $count $name]} {
    return
  }
  set total 0
  set sides [dict create W 0 E 0 O 0]
  foreach point [dict get $sinks $name] {
    incr total
    dict incr sides [side {*}$point]
  }
  foreach child [dict get $children $name] {
    tally $child
    incr total [dict get $count $child]
    foreach s {W E O} {
      dict incr sides $s [dict get $side_count $child $s]
    }
  }
  dict set count $name $total
  dict set side_count $name $sides
}

# Location of a node's driver: its parent cell, or the port
proc clock_sides::driver_location {name} {
  variable nodes
  variable parent
  if {[dict exists $parent $name]} {
    return [location [dict get $nodes [dict get $parent $name]]]
  }
  set net [[input_pin [dict get $nodes $name]] getNet]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    return [list [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}] [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [location [$driver getInst]]
  }
  return [location [dict get $nodes $name]]
}

# Chain from a head: cells with one tree child and no sink run on
proc clock_sides::chain {head} {
  variable children
  variable sinks
  set members [list $head]
  set name $head
  while {[llength [dict get $children $name]] == 1 && [llength [dict get $sinks $name]] == 0} {
    set name [lindex [dict get $children $name] 0]
    lappend members $name
  }
  return $members
}

# Sum over the sinks of the wire into a unit and out of its tail, with the
# unit at point, or where its cells stand when point is empty
proc clock_sides::cost {members point} {
  variable nodes
  variable children
  variable sinks
  variable count
  set head [lindex $members 0]
  set tail [lindex $members end]
  set weight [dict get $count $head]
  set total 0.0
  if {$point eq {}} {
    set previous [driver_location $head]
    foreach name $members {
      set here [location [dict get $nodes $name]]
      set total [expr {$total + $weight * [wire $previous $here]}]
      set previous $here
    }
    set point $previous
  } else {
    set total [expr {$weight * [wire [driver_location $head] $point]}]
  }
  foreach child [dict get $children $tail] {
    set total [expr {$total + [dict get $count $child] * [wire $point [location [dict get $nodes $child]]]}]
  }
  foreach sink [dict get $sinks $tail] {
    set total [expr {$total + [wire $point $sink]}]
  }
  return $total
}

proc clock_sides::move {members point} {
  variable nodes
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  foreach name $members {
    set inst [dict get $nodes $name]
    set b [$inst getBBox]
    set half_w [expr {([$b xMax] - [$b xMin]) / 2}]
    set half_h [expr {([$b yMax] - [$b yMin]) / 2}]
    $inst setLocation [expr {round($x * $dbu) - $half_w}] [expr {round($y * $dbu) - $half_h}]
    $inst setPlacementStatus PLACED
  }
}

proc clock_sides::depth {name} {
  variable parent
  set d 0
  while {[dict exists $parent $name]} {
    set name [dict get $parent $name]
    incr d
  }
  return $d
}

# Nearest ancestor that is a clock gate, or the top of the tree
proc clock_sides::domain {name} {
  variable nodes
  variable parent
  while {[dict exists $parent $name]} {
    set name [dict get $parent $name]
    if {[string match ICG* [[[dict get $nodes $name] getMaster] getName]]} {
      return $name
    }
  }
  return $name
}

# Side that a node's sinks north of the foot lie on: W, E, both (M) or none (O)
proc clock_sides::served {name} {
  variable side_count
  set sides [dict get $side_count $name]
  set w [dict get $sides W]
  set e [dict get $sides E]
  if {$w > 0 && $e > 0} {
    return M
  }
  if {$w > 0} {
    return W
  }
  if {$e > 0} {
    return E
  }
  return O
}

proc clock_sides::mirror {x y} {
  variable column
  lassign $column xmin ymin xmax ymax
  if {[side $x $y] eq "W"} {
    return [list [expr {$xmax + 0.5}] $y]
  }
  return [list [expr {$xmin - 0.5}] $y]
}

proc clock_sides::units {} {
  variable nodes
  variable parent
  variable children
  variable sinks
  set heads {}
  dict for {name inst} $nodes {
    if {[dict exists $parent $name]} {
      set above [dict get $parent $name]
      if {[llength [dict get $children $above]] == 1 && [llength [dict get $sinks $above]] == 0} {
        continue
      }
    }
    lappend heads [list [depth $name] $name]
  }
  set units {}
  foreach entry [lsort -integer -index 0 $heads] {
    lappend units [chain [lindex $entry 1]]
  }
  return $units
}

proc clock_sides::rebuild {} {
  variable nodes
  variable count
  variable side_count
  build
  set count {}
  set side_count {}
  dict for {name inst} $nodes {
    tally $name
  }
}

proc clock_sides::report_move {members from to reason} {
  variable count
  puts [format "Clock unit %-36s (%d cells, %4d sinks) from (%6.1f, %6.1f) to (%6.1f, %6.1f): %s" \
    [lindex $members end] [llength $members] [dict get $count [lindex $members 0]] {*}$from {*}$to $reason]
}

proc clock_sides::repair {} {
  variable column
  variable foot_y
  variable nodes
  variable parent
  variable children
  variable sinks
  variable count
  set column [find_column]
  lassign $column xmin ymin xmax ymax
  set foot_y [expr {$ymin - 2.0}]
  puts [format "Coefficient column %.2f %.2f %.2f %.2f, crossings counted below y = %.2f" \
    $xmin $ymin $xmax $ymax $foot_y]
  rebuild

  # A unit whose sinks north of the foot lie on one side goes to that side.
  set moved 0
  foreach members [units] {
    set tail [lindex $members end]
    set here [location [dict get $nodes $tail]]
    set own [side {*}$here]
    set wanted [served [lindex $members 0]]
    if {$own in {W E} && $wanted in {W E} && $own ne $wanted} {
      set to [mirror {*}$here]
      move $members $to
      report_move $members $here $to "every sink north of the foot on side $wanted"
      incr moved
    }
  }

  # A unit that serves both sides stays or goes across, whichever gives the
  # less sink-weighted wire, top-down.
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach members [units] {
      if {[served [lindex $members 0]] ne "M"} {
        continue
      }
      set here [location [dict get $nodes [lindex $members end]]]
      if {[side {*}$here] eq "O"} {
        continue
      }
      set to [mirror {*}$here]
      set now [cost $members {}]
      set there [cost $members $to]
      if {$there < 0.9 * $now} {
        move $members $to
        report_move $members $here $to [format "sink-weighted wire %.0f um to %.0f um" $now $there]
        incr moved
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "Clock units moved across the coefficient column: $moved"

  # A branch that serves one side and hangs from a cell on the other moves
  # to the nearest cell of the same gate and depth on its own side.
  set block [ord::get_db_block]
  set rehung 0
  foreach name [dict keys $nodes] {
    if {![dict exists $parent $name]} {
      continue
    }
    set above [dict get $parent $name]
    set own [served $name]
    set above_side [side {*}[location [dict get $nodes $above]]]
    if {$own ni {W E} || $above_side ni {W E} || $own eq $above_side} {
      continue
    }
    set here [location [dict get $nodes $name]]
    set level [depth $above]
    set gate [domain $above]
    set best ""
    set best_distance 0.0
    dict for {other inst} $nodes {
      if {$other eq $above || [llength [dict get $children $other]] == 0} {
        continue
      }
      set there [location $inst]
      if {[side {*}$there] ne $own || [depth $other] != $level || [domain $other] ne $gate} {
        continue
      }
      set distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set input [input_pin [dict get $nodes $name]]
    $input disconnect
    $input connect [[output_pin [dict get $nodes $best]] getNet]
    dict set parent $name $best
    puts [format "Clock branch %-36s (%4d sinks, side %s) from %s to %s, %.1f um away" \
      $name [dict get $count $name] $own $above $best $best_distance]
    incr rehung
  }
  puts "Clock branches moved to a cell on their own side: $rehung"
  rebuild

  # Loads across the column from their driver hang on a buffer at the
  # column's foot on their side, so that the wire goes below the column, as
  # the router takes it, and the estimates see it.
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set feet 0
  dict for {name inst} $nodes {
    set from [side {*}[location $inst]]
    if {$from ni {W E}} {
      continue
    }
    set far {}
    foreach iterm [[[output_pin $inst] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set s [side [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {$s in {W E} && $s ne $from} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {$from eq "W" ? $xmax + 0.5 : $xmin - 0.5}]
    set y [expr {$ymin - 1.5}]
    set buffer [odb::dbInst_create $block $master clock_foot_buffer_$feet]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_foot_$feet]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[output_pin $inst] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "Clock net %-36s %d load(s) across the column on a buffer at its foot (%.1f, %.1f)" \
      [[[output_pin $inst] getNet] getName] [llength $far] $x $y]
    incr feet
  }
  puts "Clock buffers at the column's foot: $feet"
}

clock_sides::repair
