# ============================================================================
# post_cts.tcl
# SRAM clock hookup and timing repair after CTS
# ============================================================================

# ----------------------------------------------------------------------------
# Register leaf nets
# ----------------------------------------------------------------------------

# Nets below a root that clock at least one flop. Only buffers are followed,
# so an inverted branch is never offered.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {DFF|SDF} [$master getName]]} {
        set clocks_flop 1
      }
    }
    if {$clocks_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Clock gates beside their drivers
# ----------------------------------------------------------------------------

# Each clock gate moves beside the driver of its clock pin, with the root
# buffer below it because the gate drives weakly. The builder treats a gate
# as a sink and leaves it where it was placed, and in run R10 the datapath
# gate stood 37 um from its driver with 98.5 ps at its clock pin (TT).
proc move_clock_gates {} {
  set block [ord::get_db_block]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set roots 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setLocation $x $y
        [$iterm getInst] setPlacementStatus PLACED
        incr roots
      }
    }
    puts [format "Clock gate %-28s moved %6.1f um beside %s, with %d root buffer(s)" [$gate getName] \
      [expr {double(abs($x - $old_x) + abs($y - $old_y)) / [$block getDbUnitsPerMicron]}] \
      [[$driver getInst] getName] $roots]
  }
}

move_clock_gates

# ----------------------------------------------------------------------------
# Leaf buffers beside their sinks
# ----------------------------------------------------------------------------

# A leaf buffer that drives registers only is moved to the centre of its
# sinks when it stands more than leaf_move_um away. The builder legalizes a
# tree point on a macro to the macro's edge, and in run R6 the clk_hist
# leaves stood up to 60 um from their registers with 87.4 ps of clock-pin
# slew (TT). The dummy loads (clkload*) move too, or the wire back to them
# would stay.
set leaf_move_um 15.0

proc relocate_clock_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    set registers_only 1
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if {!$registers_only || $sinks == 0} {
      continue
    }
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    lassign [$buffer getLocation] x y
    set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    if {$distance > $limit_um} {
      foreach inst [concat [list $buffer] $dummies] {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
      }
      puts [format "Clock leaf %-32s %3d sinks, %d dummy loads, moved %6.1f um to their centre" \
        [$buffer getName] $sinks [llength $dummies] $distance]
      incr moved
    }
  }
  puts "Clock leaf buffers moved: $moved"
}

relocate_clock_leaves $leaf_move_um

# A register left alone by sink clustering is hung on the branch net above
# the leaves, so it is clocked one buffer early. In run R6 that put
# u_sample_in.pair_data[25] 47 ps ahead of the other port registers, outside
# the port-skew window. Such a register moves to the leaf of the nearest
# buffer on the same net.
proc hang_registers_on_leaves {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend buffers $inst
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] == 0 || [llength $registers] == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best "NULL"
      set best_distance 0
      foreach buffer $buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set leaf [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf
      puts [format "Clock pin %-44s from %-28s to %-28s %6.1f um" \
        [[$iterm getInst] getName] [$net getName] [$leaf getName] [expr {double($best_distance) / $dbu}]]
      incr moved
    }
  }
  puts "Registers moved from branch nets to leaves: $moved"
}

hang_registers_on_leaves

# Tree cells move to the side of the coefficient column that they serve.
source [file join [file dirname [info script]] clock_sides.tcl]

# ----------------------------------------------------------------------------
# SRAM clock hookup
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# nearest register leaf. Wired straight to a leaf, their slew reached 230 ps
# at the typical corner on the placed design.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins [list $inst_name $net_name] $pin_name
}

dict for {key pin_names} $sram_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

  set best_net "NULL"
  set best_distance 0
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $leaf
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    error "no register leaf below $net_name for $inst_name"
  }

  # A net named like an instance makes the SPEF reader take its nodes for
  # that instance's pins, so the two names differ.
  set name [string map {. _} $inst_name]_clock
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  puts [format "SRAM clock %-36s from %-28s %6.1f um" \
    $inst_name [$best_net getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# The new buffers stand on the macro edge until they are legalized.
detailed_placement

# ----------------------------------------------------------------------------
# Propagated constraints
# ----------------------------------------------------------------------------

# The port budgets count from the built tree, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register clock against core clock
# ----------------------------------------------------------------------------

# The tree builder balances each clock alone, and delays the core clock's
# root to meet its deep datapath branch. The register clock, whose edges
# coincide with the core clock's, then arrives far earlier, and every
# crossing needs hold buffers. Buffers are added at the register clock's
# root until the mean register latencies of both clocks agree.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc delay_clock_root {port count first} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set root   [[$block findBTerm $port] getNet]

  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y

  set previous $root
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${port}_balance_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${port}_balance_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set previous $net
  }

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

set stage_delay 25.0
set added 0
for {set round 0} {$round < 4} {incr round} {
  set core     [mean_latency clk]
  set register [mean_latency reg_clk]
  set gap      [expr {$core - $register}]
  puts [format "Mean register latency: clk %.1f ps, reg_clk %.1f ps, %d balance buffers" $core $register $added]

  set count [expr {int(round($gap / $stage_delay))}]
  if {$count <= 0} {
    break
  }
  delay_clock_root reg_clk $count $added
  incr added $count
  estimate_parasitics -placement

  set closed [expr {$gap - ([mean_latency clk] - [mean_latency reg_clk])}]
  if {$closed > 0} {
    set stage_delay [expr {$closed / $count}]
  }
}

# ----------------------------------------------------------------------------
# Port registers on leaves of their own
# ----------------------------------------------------------------------------

# Each interface's registers on one gated branch get leaves of their own
# behind one group buffer, whose chain sets them to the clock's mean register
# latency. Sign-off holds each port register to 5% of the period around that
# mean, and in run R10 the history registers on shared leaves arrived up to
# 52 ps after it.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] cluster.tcl]

set ::port_leaf_loads 12

# Nets from the register's clock pin up to the gate or port, through
# buffers only, nearest first
proc clock_ancestors {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

proc pin_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc mean_arrival {instances} {
  set values {}
  foreach inst $instances {
    set arrival [pin_arrival "[$inst getName]/CLK"]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc new_clock_buffer {name x y input output_name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# A buffer left with no sink but the builder's dummy loads is removed with
# them, up the tree while a branch empties.
proc remove_empty_leaf {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match clkload* [[$iterm getInst] getName]]} {
        return
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $above
  }
}

# Registers of one interface and one gated branch. A register on the paths
# of two interfaces goes with the first, as in placement.
proc port_register_sets {} {
  set block [ord::get_db_block]
  set sets  {}
  set taken {}
  foreach {interface names} [port_register_groups] {
    foreach name $names {
      if {[dict exists $taken $name]} {
        continue
      }
      dict set taken $name 1
      set inst  [$block findInst $name]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set gate_net [lindex [clock_ancestors $clock] end]
      dict lappend sets [list $interface [$gate_net getName]] $inst
    }
  }
  return $sets
}

proc build_port_leaves {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set index 0
  set ::port_leaf_groups {}
  foreach {key instances} [port_register_sets] {
    lassign $key interface gate_name
    set clock_pin [[lindex $instances 0] findITerm CLK]
    set clock [get_property [lindex [get_property [get_pins "[[lindex $instances 0] getName]/CLK"] clocks] 0] name]
    set target [dict get $::clock_targets $clock]

    # Tap at the deepest net that arrives at least three buffer stages before
    # the target. A tap buffer beside its driver keeps the long wire to the
    # group off that net.
    set tap "NULL"
    foreach net [clock_ancestors $clock_pin] {
      set tap $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {$arrival ne "" && $arrival + 3 * $::clock_stage_ps <= $target} {
        break
      }
    }
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [$tap getBTerms] 0] getBBox]
      set tap_x [$box xMin]
      set tap_y [$box yMin]
    } else {
      lassign [[$driver getInst] getLocation] tap_x tap_y
    }

    # Leaves
    set items {}
    set old_nets {}
    foreach inst $instances {
      set iterm [$inst findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y $iterm]
    }
    lassign [centre $items] group_x group_y
    set name port_clock_${interface}_$index
    set tap_net   [new_clock_buffer ${name}_tap_buffer $tap_x $tap_y $tap ${name}_tap]
    set group_net [new_clock_buffer ${name}_group_buffer $group_x $group_y $tap_net ${name}_group]
    set leaf 0
    foreach cluster [cut_groups $items $::port_leaf_loads] {
      lassign [centre $cluster] x y
      set leaf_net [new_clock_buffer ${name}_leaf_buffer_$leaf $x $y $group_net ${name}_leaf_$leaf]
      foreach item $cluster {
        set iterm [lindex $item 2]
        dict set old_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr leaf
    }
    foreach net_name [dict keys $old_nets] {
      remove_empty_leaf [$block findNet $net_name]
    }
    dict set ::port_leaf_groups $name [list $clock $instances [$block findInst ${name}_group_buffer] \
      [$block findInst ${name}_tap_buffer] [list $tap_x $tap_y] 0]
    puts [format "Port registers %-10s on %-14s %3d registers, %d leaves, tap %s" \
      $interface $gate_name [llength $instances] $leaf [$tap getName]]
    incr index
  }
}

# Buffers go in or out at the head of each group's chain until the group's
# mean latency is within half a stage of its clock's target. A group that
# arrives late with no chain left moves its tap up the tree.
proc raise_tap {tap_buffer levels} {
  set raised 0
  for {set level 0} {$level < $levels} {incr level} {
    set input  [[$tap_buffer findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $above
    incr raised
  }
  return $raised
}

proc balance_port_leaves {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name entry} $::port_leaf_groups {
      lassign $entry clock instances group_buffer tap_buffer tap_location chain
      set mean   [mean_arrival $instances]
      set target [dict get $::clock_targets $clock]
      set count  [expr {int(round(($target - $mean) / $::clock_stage_ps))}]
      puts [format "  %-28s round %d: mean %6.1f ps, target %6.1f ps, chain %d, tap %s" \
        $name $round $mean $target $chain [[[$tap_buffer findITerm A] getNet] getName]]
      if {$count > 0} {
        set input [[$group_buffer findITerm A] getNet]
        lassign $tap_location x y
        for {set step 0} {$step < $count} {incr step} {
          set input [new_clock_buffer ${name}_delay_buffer_$chain $x $y $input ${name}_delay_$chain]
          incr chain
        }
        [$group_buffer findITerm A] disconnect
        [$group_buffer findITerm A] connect $input
        set changed 1
      } elseif {$count < 0 && $chain > 0} {
        for {set step 0} {$step < -$count && $chain > 0} {incr step} {
          set input  [[$group_buffer findITerm A] getNet]
          set buffer [[$input getFirstOutput] getInst]
          set above  [[$buffer findITerm A] getNet]
          [$group_buffer findITerm A] disconnect
          [$group_buffer findITerm A] connect $above
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $input
          incr chain -1
        }
        set changed 1
      } elseif {$count < 0 && [raise_tap $tap_buffer [expr {-$count}]] > 0} {
        set changed 1
      }
      dict set ::port_leaf_groups $name [list $clock $instances $group_buffer $tap_buffer $tap_location $chain]
    }
    if {!$changed} {
      break
    }
  }
}

# Mean register latency of each clock as target
set ::clock_stage_ps 20.0
set ::clock_targets [dict create clk [mean_latency clk] reg_clk [mean_latency reg_clk]]
build_port_leaves
balance_port_leaves 6
detailed_placement
estimate_parasitics -placement

# The port budgets move with the latencies, so they are set again.
source $::env(CLOCK_TREE_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
report_stage_timing "after the tree, before repair"

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  error "detailed placement after timing repair failed: $message"
}
check_placement -verbose
estimate_parasitics -placement

report_stage_timing "after the tree and repair"
