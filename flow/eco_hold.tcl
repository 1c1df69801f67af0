# ============================================================================
# eco_hold.tcl
# Threshold-voltage swaps for the last hold misses
# ============================================================================
#
# Cells on a failing hold path are swapped one step towards RVT (SLVT to
# LVT, LVT to RVT), which slows them without moving a wire.

set database      $::env(ECO_DATABASE)
set hold_margin   [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 2.0}]
set setup_margin  [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN_PS)] ? $::env(ECO_HOLD_SETUP_MARGIN_PS) : 15.0}]
set library       /opt/orfs/flow/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Corners, design and parasitics
# ----------------------------------------------------------------------------

# The kit's views, by the dates that the platform lists
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach view {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                  SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
      read_liberty -corner $corner $library/asap7sc7p5t_[format $view ${vt}VT_${kit_corner}_nldm]
    }
  }
  read_liberty -corner $corner $library/fakeram_256x64.lib
  read_liberty -corner $corner $library/fakeregfile_128x64.lib
}

# The parasitics go in ahead of the constraints, whose port budgets take
# the clock arrival at the time they are read. The constraints are read as
# sign-off reads them in mode func, with scan_en held low, so that the setup
# guard does not see the shift paths at the functional period. Mode shift
# has flow/eco_shift_hold.tcl.
read_db $database
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/allerion_rdc_func.sdc

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc slower_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base vt]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Slacks of paths and pins come in the constraints' unit, ps.
proc setup_slack_ps {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e5} {
    return 1e6
  }
  return $slack
}

source [file join [file dirname [info script]] eco_endpoints.tcl]

set swapped 0
set stuck {}
for {set round 0} {$round < 12} {incr round} {

  # Paths are read into names first, since a swap ends the path objects
  set failing {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 400 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    if {![judged_endpoint $endpoint]} {
      continue
    }
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend failing [list [get_full_name $endpoint] [get_property $path slack] $outputs]
  }
  puts [format "round %d: %d hold endpoints under %.1f ps, worst %.1f ps" $round [llength $failing] \
    $hold_margin [expr {[llength $failing] ? [lindex $failing 0 1] : 0.0}]]
  if {[llength $failing] == 0} {
    break
  }

  # One swap per path and round: the cell with the most setup slack
  set changed 0
  set taken {}
  foreach entry $failing {
    lassign $entry endpoint slack outputs
    set best ""
    set best_slack 0
    foreach pin_name $outputs {
      set cell [get_cells -of_objects [get_pins $pin_name]]
      set name [get_full_name $cell]
      if {[dict exists $taken $name]} {
        continue
      }
      set twin [slower_twin [get_property [get_lib_cells -of_objects $cell] name]]
      if {$twin eq ""} {
        continue
      }
      set pin_slack [setup_slack_ps $pin_name]
      if {$pin_slack >= $setup_margin && ($best eq "" || $pin_slack > $best_slack)} {
        set best $name
        set best_slack $pin_slack
        set best_twin $twin
      }
    }
    if {$best eq ""} {
      dict set stuck $endpoint $slack
      continue
    }
    dict unset stuck $endpoint
    dict set taken $best 1
    set master [get_property [get_lib_cells -of_objects [get_cells $best]] name]
    replace_cell [get_cells $best] [lindex [get_lib_cells */$best_twin] 0]
    puts [format "swapped %s %s -> %s (setup slack %.1f ps) for %s at %.1f ps" \
      $best $master $best_twin $best_slack $endpoint $slack]
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Capturing flops
# ----------------------------------------------------------------------------

# A miss with no slower cell left on its data path (often a flop feeding a
# flop directly) is tried with the capturing flop in each other threshold
# voltage. A variant is kept where it clears the hold miss, and the setup
# slack at the flop's data pin and through its output keeps the margin.
proc endpoint_hold_ps {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e5} {
    return 1e6
  }
  return $slack
}

foreach {endpoint slack} $stuck {
  if {![regexp {^(.*)/(D|SI)$} $endpoint -> flop pin_name]} {
    continue
  }
  set cell   [get_cells $flop]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    continue
  }
  set output [get_full_name [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]
  set kept $master
  set kept_slack [endpoint_hold_ps $endpoint]
  foreach other {R L SL} {
    if {$other eq $vt} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$other] 0]
    set hold  [endpoint_hold_ps $endpoint]
    set setup [expr {min([setup_slack_ps $endpoint], [setup_slack_ps $output])}]
    if {$hold > $kept_slack && $setup >= $setup_margin} {
      set kept ${base}_ASAP7_75t_$other
      set kept_slack $hold
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$kept] 0]
  if {$kept ne $master} {
    puts [format "swapped %s %s -> %s (capturing flop) for %s: %.1f ps to %.1f ps" \
      $flop $master $kept $endpoint $slack $kept_slack]
    incr swapped
  }
  if {$kept_slack >= $hold_margin} {
    dict unset stuck $endpoint
  } else {
    dict set stuck $endpoint $kept_slack
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

foreach {endpoint slack} $stuck {
  puts [format "no slower cell with setup margin on the path to %s (%.1f ps)" $endpoint $slack]
}
puts [format "final worst hold slack %.1f ps, worst setup slack %.1f ps, %d cells swapped" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] $swapped]
write_db $database
write_def [file rootname $database].def
