# ============================================================================
# eco_port_clocks.tcl
# Clock arrival of the port registers against the clock's mean
# ============================================================================

# Offsets are taken as the port budgets take them (::clock_arrival, which
# the constraints source), midway between early and late. A register that
# the budgets use as reference keeps its clock, since the budgets were fixed
# to its arrival when the constraints were read.

namespace eval port_clocks {
  variable stage_slow_ps 22.5
  variable stage_fast_ps 14.0
  variable buffer_cell   BUFx12_ASAP7_75t_L
}

# A timer name as the database writes it, without the escapes before
# brackets, so that both kinds of name compare equal
proc port_clocks::plain {name} {
  return [string map [list "\\" ""] $name]
}

# {clock {corner mean_ps}} for every clock that reaches a register
proc port_clocks::means {} {
  set found {}
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
    dict for {corner seconds} $means {
      dict set found $name $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

# {clock {corner latency_ps}} at one register clock pin, midway between
# early and late, as the port budgets take it
proc port_clocks::latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {corner seconds} $corners {
      dict set found $clock $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

# {clock {corner offset_ps}}: mean offset of a list of register clock pins
# from their clock's mean
proc port_clocks::offset {pins means} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach pin $pins {
    dict for {clock corners} [latency $pin] {
      dict for {corner ps} $corners {
        dict set sums $clock $corner [expr {([dict exists $sums $clock $corner] ? [dict get $sums $clock $corner] : 0.0) + $ps}]
        dict set counts $clock $corner [expr {([dict exists $counts $clock $corner] ? [dict get $counts $clock $corner] : 0) + 1}]
      }
    }
  }
  set found {}
  dict for {clock corners} $sums {
    dict for {corner sum} $corners {
      set mean [expr {$sum / [dict get $counts $clock $corner]}]
      dict set found $clock $corner [expr {$mean - [dict get $means $clock $corner]}]
    }
  }
  return $found
}

# Text of an offset dictionary for one clock
proc port_clocks::text {offsets} {
  set parts {}
  dict for {clock corners} $offsets {
    dict for {corner ps} $corners {
      lappend parts [format "%s %s %+.1f ps" $clock $corner $ps]
    }
  }
  return [join $parts ", "]
}

# Largest offset over corners, with its sign
proc port_clocks::worst {corners} {
  set worst 0.0
  dict for {corner ps} $corners {
    if {abs($ps) > abs($worst)} {
      set worst $ps
    }
  }
  return $worst
}

# Number of tree buffers that brings an early offset nearest the mean at
# both corners; 0 for an offset that is not early
proc port_clocks::delay_count {corners} {
  variable stage_slow_ps
  variable stage_fast_ps
  set slow [dict get $corners slow]
  set fast [dict get $corners fast]
  set best 0
  set best_cost [expr {max(abs($slow), abs($fast))}]
  for {set count 1} {$count <= 6} {incr count} {
    set cost [expr {max(abs($slow + $count * $stage_slow_ps), abs($fast + $count * $stage_fast_ps))}]
    if {$cost < $best_cost - 0.5} {
      set best $count
      set best_cost $cost
    }
  }
  return $best
}

# Names of the registers that the port budgets use as reference pins
proc port_clocks::reference_registers {} {
  set names {}
  foreach key [array names ::clock_arrival::chosen] {
    set pin [plain [lindex [split $key ,] 1]]
    dict set names [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
  return $names
}

# Register clock pins (sta) behind a port group buffer (odb instance)
proc port_clocks::group_pins {group} {
  set pins {}
  foreach leaf_input [[[$group findITerm Y] getNet] getITerms] {
    if {[$leaf_input getIoType] ne "INPUT"} {
      continue
    }
    foreach sink [[[[$leaf_input getInst] findITerm Y] getNet] getITerms] {
      if {[$sink getIoType] ne "INPUT" || ![sequential_master [[$sink getInst] getMaster]]
          || [[$sink getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Port register groups: early groups get tree buffers ahead of their group
# buffer. Returns the number of buffers.
proc port_clocks::align_groups {means} {
  variable buffer_cell
  set references [reference_registers]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^port_clock_.*_group_buffer$} $name]} {
      continue
    }
    set pins [group_pins $inst]
    if {[llength $pins] == 0} {
      error "port group $name has no register"
    }
    set offsets [offset $pins $means]
    if {[dict size $offsets] != 1} {
      error "port group $name is reached by [dict size $offsets] clocks"
    }
    set clock [lindex [dict keys $offsets] 0]
    set count [delay_count [dict get $offsets $clock]]
    foreach pin $pins {
      if {[dict exists $references [plain [get_full_name [$pin instance]]]]} {
        set count 0
        puts "port group $name holds the reference register [get_full_name $pin] and keeps its clock"
        break
      }
    }
    set input [get_pins $name/A]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $input -location [::pin_centre $input] \
        -buffer_name eco_port_buffer -net_name eco_port_net
      incr added
    }
    puts [format "port group %-36s %3d registers, %s; %d buffers%s" $name [llength $pins] \
      [text $offsets] $count [expr {$count ? ", then [text [offset $pins $means]]" : ""}]]
  }
  return $added
}

# Whether the timer has a path from a data input port to the register, or
# from the register to an output port: the registers that the port skew
# limit covers in this mode
proc port_clocks::on_port_path {name} {
  set data [concat [get_pins -quiet $name/D] [get_pins -quiet $name/SI]]
  if {[llength $data] && [llength [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
                                      -to $data -group_path_count 1]]} {
    return 1
  }
  set clock_pin [get_pins -quiet $name/CLK]
  return [expr {[llength $clock_pin] && [llength [find_timing_paths -path_delay max -from $clock_pin \
                                                     -to [all_outputs] -group_path_count 1]]}]
}

# The smallest setup slack in ps at a register's data pins
proc port_clocks::data_slack {name} {
  set worst 1e6
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ni {D SI}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e5} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Port registers outside the groups: registers whose offset exceeds the
# threshold at either corner are moved. Returns a list of three items: the
# number of buffers added, the number of registers moved nearer the root,
# and {name odb_instance} of every instance on a clock net that changed.
proc port_clocks::align_registers {names means threshold setup_target} {
  variable buffer_cell
  variable stage_slow_ps
  set references [reference_registers]
  set added 0
  set moved 0
  set rewired {}
  foreach name [lsort $names] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set offsets [offset [list $pin] $means]
    if {[dict size $offsets] != 1} {
      continue
    }
    set clock [lindex [dict keys $offsets] 0]
    set corners [dict get $offsets $clock]
    set worst [worst $corners]
    if {abs($worst) <= $threshold} {
      continue
    }
    if {![on_port_path $name]} {
      puts "port register $name: [text $offsets]; no timed port path in this mode, kept"
      continue
    }
    if {[dict exists $references [plain $name]]} {
      puts "port register $name: [text $offsets], the reference register, kept"
      continue
    }
    if {$worst < 0} {
      set count [delay_count $corners]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [::pin_centre $pin] \
          -buffer_name eco_port_buffer -net_name eco_port_net
        incr added
      }
      puts "port register $name: [text $offsets]; $count buffers at its clock pin, then [text [offset [list $pin] $means]]"
      continue
    }
    # Late: one stage nearer the root, where the data pins have room
    set room [data_slack $name]
    if {$room < $setup_target + $stage_slow_ps} {
      puts [format "port register %s: %s; late, but only %.1f ps of setup slack at its data pins, kept" \
        $name [text $offsets] $room]
      continue
    }
    set clock_iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      puts "port register $name: [text $offsets]; late, but not driven by a tree buffer, kept"
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set leaf [$driver getInst]
    set lower [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $upper
    set after [offset [list $pin] $means]
    set slack [data_slack $name]
    if {$slack < $setup_target} {
      $clock_iterm disconnect
      $clock_iterm connect $lower
      puts [format "port register %s: %s; moved nearer the root it would keep %.1f ps of setup slack at its data pins (%.1f before), kept" \
        $name [text $offsets] $slack $room]
      continue
    }
    dict set rewired $name [$clock_iterm getInst]
    incr moved
    dict set rewired [$leaf getName] $leaf
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver ne "NULL"} {
      dict set rewired [[$upper_driver getInst] getName] [$upper_driver getInst]
    }
    puts [format "port register %s: %s; moved from %s to its input net %s, then %s; setup slack at its data pins %.1f ps (%.1f before)" \
      $name [text $offsets] [$leaf getName] [$upper getName] [text $after] $slack $room]
  }
  return [list $added $moved $rewired]
}
