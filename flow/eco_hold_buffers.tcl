# ============================================================================
# eco_hold_buffers.tcl
# Hold buffers and their routing on the routed database
# ============================================================================

set database      $::env(ECO_DATABASE)
set hold_margin   [expr {[info exists ::env(ECO_HOLD_BUFFER_MARGIN_PS)] ? $::env(ECO_HOLD_BUFFER_MARGIN_PS) : 4.0}]
set setup_margin  [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN_PS)] ? $::env(ECO_HOLD_SETUP_MARGIN_PS) : 15.0}]

# ----------------------------------------------------------------------------
# Corners, design and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# Fillers go before any parasitics are set up, since removing them later
# stops the resizer with EST-0104.
read_db $database
set block [ord::get_db_block]
remove_fillers
source $::env(SET_RC_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Every net is estimated first so that the resizer keeps estimating the nets
# that it changes. Sign-off's own parasitics then replace the estimates on
# all nets of the routed database.
proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}
estimate_parasitics -placement
read_parasitics

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read only once the extracted wires are in. Read before
# them, the scan ports' hold paths came out 6 to 7 ps better than sign-off
# found them. The SDC's loads then call for the parasitics once more.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_parasitics

# ----------------------------------------------------------------------------
# Hold misses
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_endpoints.tcl]

proc hold_misses {corner margin {count 100000}} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                  -group_path_count $count -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    if {[judged_endpoint $endpoint]} {
      lappend endpoints [list [get_full_name $endpoint] [get_property $path slack]]
    }
  }
  return $endpoints
}

proc worst_setup_ps {} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
  return [get_property $path slack]
}

proc report_hold {label margin} {
  foreach corner {fast slow} {
    set misses [hold_misses $corner $margin]
    set failing 0
    foreach entry $misses {
      if {[lindex $entry 1] < 0.0} {
        incr failing
      }
    }
    set worst [lindex [hold_misses $corner 1e6 100] 0 1]
    set worst [expr {$worst eq "" ? "n/a" : [format "%.2f ps" $worst]}]
    puts [format "%s: %s hold, %d endpoints under %.1f ps, %d under 0, worst %s" \
      $label $corner [llength $misses] $margin $failing $worst]
  }
  set setup [worst_setup_ps]
  puts [format "%s: slow setup, worst %.2f ps" $label $setup]
  return $setup
}

set setup_before [report_hold "before" $hold_margin]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent 1 -verbose

# The resizer can leave a few endpoints (RSZ-0064). Each of them gets one
# delay cell right at its pin a round, where its setup slack can take the
# cell's delay at the slow corner with the margin to spare.
set delay_cell  BUFx2_ASAP7_75t_R
set delay_ps    40.0
set padded      0
for {set round 0} {$round < 3} {incr round} {
  set misses {}
  foreach corner {fast slow} {
    foreach entry [hold_misses $corner $hold_margin] {
      dict set misses [lindex $entry 0] 1
    }
  }
  if {[dict size $misses] == 0} {
    break
  }
  set inserted 0
  foreach endpoint [dict keys $misses] {
    set pin [get_pins $endpoint]
    if {[get_property $pin slack_max] < $setup_margin + $delay_ps} {
      puts "no setup room before $endpoint"
      continue
    }
    set location [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$location xMin] + [$location xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$location yMin] + [$location yMax]) / 2}]]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list $x $y] -buffer_name eco_hold_pad -net_name eco_hold_pad
    incr inserted
  }
  puts "round $round: $inserted delay cells at endpoint pins"
  incr padded $inserted
  if {$inserted == 0} {
    break
  }
}

set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict incr added [[$inst getMaster] getName]
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set buffers [tcl::mathop::+ 0 {*}[dict values $added]]
puts "buffers added: $buffers ($padded at endpoint pins), cells resized: [expr {[dict size $changed] - $buffers}]"
dict for {master count} $added {
  puts [format "  %-24s %d" $master $count]
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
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

set setup_after [report_hold "placed" $hold_margin]
if {$setup_after < min($setup_before, $setup_margin)} {
  puts [format "ERROR: slow setup fell from %.2f ps to %.2f ps" $setup_before $setup_after]
  exit 1
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set nets {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [dict size $nets]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold_buffers.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_hold_buffers_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations after detailed routing: $violations"
set open 0
dict for {name net} $nets {
  if {[$net getWire] eq "NULL"} {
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

report_hold "after" $hold_margin
write_db $database
write_def [file rootname $database].def
