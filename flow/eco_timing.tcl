# ============================================================================
# eco_timing.tcl
# Threshold-voltage swaps for the last setup and slew misses
# ============================================================================
#
# Cells on the failing paths are swapped for their SLVT twins. A twin has
# the same footprint and pins, so the routed wiring stays as it is.

set database $::env(ECO_DATABASE)
set margin   [expr {[info exists ::env(ECO_MARGIN_PS)] ? $::env(ECO_MARGIN_PS) : 5.0}]
set library  /opt/orfs/flow/platforms/asap7/lib/NLDM

# Slow corner
foreach pattern {AO INVBUF OA SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [glob $library/asap7sc7p5t_${pattern}_${vt}VT_SS_nldm_*.lib.gz]
  }
}
foreach vt {L R SL} {
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeregfile_128x64.lib

read_db $database
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/allerion_rdc_func.sdc

# Sign-off's own extraction is read, since the flow's extraction read 70 ps
# more slack on the worst path.
read_spef $::env(ECO_SPEF)

proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base vt]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc swap_to_slvt {inst_name} {
  set cell [get_cells $inst_name]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set twin [slvt_twin $master]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  puts "swapped $inst_name $master -> $twin"
  return 1
}

# Setup misses, worst path first (path slacks in ps, the SDC's unit). A path
# whose cells are all SLVT already is passed over for the next one and left
# to the buffer step's repair. In run R18 the worst path after five rounds
# (u_fir0.z[2], -34.0 ps) had no cell left to swap, which stopped the ECO.
set swapped 0
set passed_over {}
for {set round 0} {$round < 60} {incr round} {
  set worst [sta::worst_slack_cmd max]
  puts [format "round %d: worst setup slack %.1f ps" $round [expr {$worst * 1e12}]]
  if {$worst * 1e12 >= $margin} {
    break
  }
  set changed 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
    if {[get_property $path slack] >= $margin} {
      break
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      incr changed [swap_to_slvt [get_full_name [get_cells -of_objects $pin]]]
    }
    if {$changed > 0} {
      break
    }
    dict set passed_over [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  if {$changed == 0} {
    break
  }
  incr swapped $changed
}
dict for {endpoint slack} $passed_over {
  puts [format "no cell left to swap before %s (%.1f ps when passed over)" $endpoint $slack]
}

# Driver swaps for slew misses
report_check_types -max_slew -violators > $::env(ECO_REPORT)
set handle [open $::env(ECO_REPORT)]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> inst pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $inst/$pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    incr swapped [swap_to_slvt [get_full_name [get_cells -of_objects $driver]]]
  }
}

report_check_types -max_slew -violators
puts [format "final worst setup slack %.1f ps, %d cells swapped" [expr {[sta::worst_slack_cmd max] * 1e12}] $swapped]
write_db $database
write_def [file rootname $database].def
