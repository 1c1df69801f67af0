# ============================================================================
# eco_hold.tcl
# Threshold-voltage swaps for the last hold misses
# ============================================================================
#
# Cells on a failing hold path are swapped one step towards RVT (SLVT to
# LVT, LVT to RVT), which slows them without moving a wire. A cell is taken
# only while the setup slack through it at the slow corner keeps
# ECO_HOLD_SETUP_MARGIN_PS. Both corners are loaded with sign-off's own
# parasitics, and the constraints are read as the flow reads them, with
# scan_en free, so that the shift paths into SI are judged beside the
# functional ones.

set database      $::env(ECO_DATABASE)
set hold_margin   [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 2.0}]
set setup_margin  [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN_PS)] ? $::env(ECO_HOLD_SETUP_MARGIN_PS) : 15.0}]
set library       /opt/orfs/flow/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Corners, design and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach pattern {AO INVBUF OA SIMPLE} {
    foreach vt {L R SL} {
      read_liberty -corner $corner [glob $library/asap7sc7p5t_${pattern}_${vt}VT_${kit_corner}_nldm_*.lib.gz]
    }
  }
  foreach vt {L R SL} {
    read_liberty -corner $corner [glob $library/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_*.lib]
  }
  read_liberty -corner $corner $library/fakeram_256x64.lib
  read_liberty -corner $corner $library/fakeregfile_128x64.lib
}

read_db $database
set ::clock_tree_built 1
read_sdc constraints/allerion_rdc_func.sdc

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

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

proc setup_slack_ps {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    return 1e6
  }
  return [expr {$slack * 1e12}]
}

# The scan enable and the ports are held or budgeted apart at sign-off, so
# their hold checks in this view are not mended here.
proc judged_endpoint {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property $pin lib_pin_name] ne "SE"}]
}

set swapped 0
set stuck {}
for {set round 0} {$round < 12} {incr round} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 400 \
                  -endpoint_path_count 1 -slack_max [expr {$hold_margin * 1e-12}]] {
    if {[judged_endpoint [get_property $path endpoint]]} {
      lappend paths $path
    }
  }
  puts [format "round %d: %d hold endpoints under %.1f ps, worst %.1f ps" $round [llength $paths] \
    $hold_margin [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] * 1e12 : 0.0}]]
  if {[llength $paths] == 0} {
    break
  }

  # One swap per path and round: the cell with the most setup slack
  set changed 0
  set taken {}
  foreach path $paths {
    set best ""
    set best_slack 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $taken $name]} {
        continue
      }
      set twin [slower_twin [get_property [get_lib_cells -of_objects $cell] name]]
      if {$twin eq ""} {
        continue
      }
      set slack [setup_slack_ps $pin]
      if {$slack >= $setup_margin && ($best eq "" || $slack > $best_slack)} {
        set best $name
        set best_slack $slack
        set best_twin $twin
      }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$best eq ""} {
      dict set stuck $endpoint [get_property $path slack]
      continue
    }
    dict set taken $best 1
    set master [get_property [get_lib_cells -of_objects [get_cells $best]] name]
    replace_cell [get_cells $best] [lindex [get_lib_cells */$best_twin] 0]
    puts [format "swapped %s %s -> %s (setup slack %.1f ps) for %s" $best $master $best_twin $best_slack $endpoint]
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

foreach {endpoint slack} $stuck {
  puts [format "no slower cell with setup margin on the path to %s (%.1f ps)" $endpoint [expr {$slack * 1e12}]]
}
puts [format "final worst hold slack %.1f ps, worst setup slack %.1f ps, %d cells swapped" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}] $swapped]
write_db $database
write_def [file rootname $database].def
