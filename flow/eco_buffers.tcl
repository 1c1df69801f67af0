# ============================================================================
# eco_buffers.tcl
# Slew, setup and hold repair on the routed database
# ============================================================================

set database      $::env(ECO_DATABASE)

# Margins in ps. The hold margin covers the estimate of the new and
# rerouted nets, which extraction moved by up to 6.8 ps in run R11. The
# setup target covers the 0.5 ps by which this view read the worst path
# better than sign-off there.
proc margin {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set hold_margin   [margin ECO_HOLD_MARGIN_PS 10.0]
set setup_guard   [margin ECO_HOLD_SETUP_GUARD_PS 15.0]
set setup_target  [margin ECO_SETUP_TARGET_PS 5.0]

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

# Slew is mended to 300 ps, under the Liberty limit of 320 ps, because the
# extraction after this step moves the rerouted nets by up to 13 ps.
set slew_target [margin ECO_SLEW_TARGET_PS 300.0]
set_max_transition $slew_target [current_design]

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

# Slew misses at the slow corner, as pin, slew and slack in ps
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set misses $pin [list $slew $slack]
    }
  }
  return $misses
}

proc report_slew {label} {
  set misses [slew_misses]
  set worst 0.0
  dict for {pin entry} $misses {
    set worst [expr {max($worst, [lindex $entry 0])}]
  }
  puts [format "%s: %d slew misses over %.0f ps at the slow corner, worst %.1f ps" $label [dict size $misses] \
    $::slew_target $worst]
}

# Centre of a pin in microns
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set setup_before [report_hold "before" $hold_margin]
report_slew "before"

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Each slew miss is mended here, because repair_design left all 21 misses
# of run R11 in place. They are long wires around the central macro column,
# and its estimate of a net does not see the detour. A weak driver gets a
# strong buffer beside it. Behind a strong driver, or on a clock net, the far
# loads (over 80% of the limit) move to a new buffer of the driver's type
# halfway between the driver and their centre.
set strong_buffer    BUFx16f_ASAP7_75t_SL
set split_threshold  [expr {0.8 * $slew_target}]
set slew_buffers     0
set mended_nets      {}

proc strong_driver {cell_name} {
  return [regexp {^(BUF|INV)x(1[2-9]|2[0-9])} $cell_name]
}

dict for {pin entry} [slew_misses] {
  set net [get_nets -of_objects [get_pins $pin]]
  set net_name [get_full_name $net]
  if {[dict exists $mended_nets $net_name]} {
    continue
  }
  dict set mended_nets $net_name 1
  set clock [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set driver_cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]

  if {!$clock && ![strong_driver $driver_cell]} {
    insert_buffer -buffer_cell $strong_buffer -net $net -location [pin_centre $driver] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    puts [format "net %s: %s driven by a new %s beside %s" $net_name [lindex $entry 0] \
      $strong_buffer $driver_cell]
    incr slew_buffers
    continue
  }

  set far {}
  set x 0.0
  set y 0.0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $load slew_max] > $split_threshold} {
      lappend far $load
      set box [[sta::sta_to_db_pin $load] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[llength $far] == 0} {
    puts "net $net_name: no load over the split threshold"
    continue
  }
  # Halfway between the driver and the far loads' centre, so that the long
  # wire is split in two. In run R17 the buffer stood at the far loads, and
  # its input, which kept the whole wire, reached 389.7 ps.
  lassign [pin_centre $driver] driver_x driver_y
  set x [expr {([ord::dbu_to_microns [expr {round($x / [llength $far])}]] + $driver_x) / 2.0}]
  set y [expr {([ord::dbu_to_microns [expr {round($y / [llength $far])}]] + $driver_y) / 2.0}]
  insert_buffer -buffer_cell $driver_cell -load_pins $far -location [list $x $y] \
    -buffer_name eco_split_buffer -net_name eco_split_net
  puts [format "net %s: %d far loads on a new %s at (%.1f, %.1f)" $net_name [llength $far] \
    $driver_cell $x $y]
  incr slew_buffers
}
report_slew "slew repair"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The port registers must stay within 44.45 ps of the clock's mean register
# arrival, which the port budgets count from. The heads of the scan chains
# count as port registers, since the scan data inputs are budgeted in this
# mode.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] eco_port_clocks.tcl]

set port_threshold_ps [margin ECO_PORT_THRESHOLD_PS 30.0]
set clock_means [port_clocks::means]
dict for {clock corners} $clock_means {
  puts "clock $clock mean register arrival: [join [lmap {corner ps} $corners {format "%s %.1f ps" $corner $ps}] ", "]"
}
set reference_arrivals {}
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  dict set reference_arrivals $key [get_property $pin arrival_min_rise]
  puts "reference register of the port budgets: $key, fast early arrival [format %.1f [dict get $reference_arrivals $key]] ps"
}

# Names are compared without the escapes before brackets, which the
# database keeps and the timer's patterns do without. The chain tails reach
# scan_out only in mode shift.
set port_names {}
foreach {interface names} [port_register_groups] {
  foreach name $names {
    dict set port_names [port_clocks::plain $name] $name
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    foreach name [port_path_registers $bterm] {
      dict set port_names [port_clocks::plain $name] $name
    }
  }
}
set grouped {}
foreach inst [$block getInsts] {
  if {[regexp {^port_clock_.*_group_buffer$} [$inst getName]]} {
    foreach pin [port_clocks::group_pins $inst] {
      dict set grouped [port_clocks::plain [get_full_name [$pin instance]]] 1
    }
  }
}
set ungrouped {}
dict for {plain name} $port_names {
  if {![dict exists $grouped $plain]} {
    lappend ungrouped $name
  }
}
puts "port registers: [dict size $port_names], [dict size $grouped] of them behind group buffers"

set group_buffers [port_clocks::align_groups $clock_means]
lassign [port_clocks::align_registers $ungrouped $clock_means $port_threshold_ps $setup_target] \
  register_buffers registers_moved rewired
puts "port clock buffers: $group_buffers ahead of groups, $register_buffers at register clock pins;\
 registers moved nearer the root: $registers_moved"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# With every move allowed, this repair stopped in its first pass with
# GRT-0703 on a routed net. Buffer removal, pin swaps and cloning, the moves
# that rewire a net's pins, are left out.
repair_timing -setup -setup_margin $setup_target -max_buffer_percent 1 \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

# A register whose setup miss outlives the repair, with room on every path
# that it launches, is clocked later through tree buffers at its clock pin,
# one for each 20 ps of the miss and the setup target. In run R18 the FIR's
# saturated outputs (u_fir0.z) kept -18 ps here on paths that were SLVT
# from end to end, and their clock arrived 22 ps before that of the
# registers launching those paths. Port registers keep their clock, since
# their skew is bounded, and so do the reference registers of the budgets.
set references [port_clocks::reference_registers]

# The misses are listed before any buffer goes in, since an insertion frees
# the timing paths found before it.
set misses {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= $setup_target} {
    break
  }
  lappend misses [list [port_clocks::plain [get_full_name [get_cells -of_objects [get_property $path endpoint]]]] $slack]
}

set skew_cell BUFx12_ASAP7_75t_L
set skew_ps   20.0
set skewed    0
foreach entry $misses {
  lassign $entry name slack
  set register [get_cells $name]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq "" || [dict exists $port_names $name] || [dict exists $references $name]} {
    continue
  }
  set count [expr {int(ceil(($setup_target - $slack) / $skew_ps))}]
  set room ""
  foreach output [get_pins -of_objects $register -filter "direction==output"] {
    set output_slack [get_property $output slack_max]
    if {[string is double -strict $output_slack] && ($room eq "" || $output_slack < $room)} {
      set room $output_slack
    }
  }
  if {$room ne "" && $room < $setup_target + ($count + 1) * $skew_ps} {
    puts [format "register %s: %.1f ps, only %.1f ps after it" $name $slack $room]
    continue
  }
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -location [pin_centre $clock_pin] \
      -buffer_name eco_skew_buffer -net_name eco_skew_net
  }
  puts [format "register %s: %.1f ps, clocked later through %d %s" $name $slack $count $skew_cell]
  incr skewed
}
puts "registers clocked later: $skewed"

# The port budgets took their reference registers when the constraints were
# read. Should a step above have moved one, this view's input and output
# paths are off by that much, so the hold margin takes the shift.
set reference_shift 0.0
dict for {key before} $reference_arrivals {
  set now [get_property $::clock_arrival::chosen($key) arrival_min_rise]
  puts [format "reference register %s: fast early arrival %.1f ps, was %.1f ps" $key $now $before]
  set reference_shift [expr {max($reference_shift, $now - $before)}]
}
if {$reference_shift > 0.5} {
  set hold_margin [expr {$hold_margin + $reference_shift}]
  puts [format "hold margin raised by the reference shift to %.1f ps" $hold_margin]
}
report_hold "useful skew" $hold_margin

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Release 1.2's first layout left about a thousand hold endpoints under the
# margin, and the repair stopped at 1% of the instances (RSZ-0060), so it may
# take 3%.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard \
  -max_buffer_percent 3 -verbose

# The resizer can leave a few endpoints (RSZ-0064), so each of them gets one
# delay cell at its pin per round.
set delay_cell  BUFx2_ASAP7_75t_R
set delay_ps    40.0
set padded      0

# One delay cell at an endpoint pin, where its setup slack has room
proc pad_endpoint {pin note} {
  if {[get_property $pin slack_max] < $::setup_guard + $::delay_ps} {
    puts "no setup room before [get_full_name $pin]$note"
    return 0
  }
  insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location [pin_centre $pin] \
    -buffer_name eco_pad_buffer -net_name eco_pad_net
  return 1
}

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
    incr inserted [pad_endpoint [get_pins $endpoint] ""]
  }
  puts "round $round: $inserted delay cells at endpoint pins"
  incr padded $inserted
  if {$inserted == 0} {
    break
  }
}

# A register moved nearer the root hangs on a clock wire that this view
# only estimates, and its input hold has come out up to 9 ps under this
# view's figure after extraction. Its data pins keep 10 ps more margin.
set moved_margin [expr {$hold_margin + [margin ECO_MOVED_HOLD_PS 10.0]}]
set moved_padded 0
dict for {name inst} $rewired {
  if {![sequential_master [$inst getMaster]]} {
    continue
  }
  foreach pin [concat [get_pins -quiet $name/D] [get_pins -quiet $name/SI]] {
    for {set step 0} {$step < 2} {incr step} {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $moved_margin} {
        break
      }
      if {![pad_endpoint $pin [format " (moved register, hold %.1f ps)" $slack]]} {
        break
      }
      puts [format "moved register pin %s: hold %.1f ps, one delay cell" [get_full_name $pin] $slack]
      incr moved_padded
    }
  }
}
puts "delay cells at the data pins of moved registers: $moved_padded"

# Endpoints that only mode shift times, listed by flow/eco_shift_hold.tcl
# with their slack at the fast corner, get one delay cell each where their
# func setup slack allows it.
set shift_padded 0
if {[info exists ::env(ECO_SHIFT_HOLD)]} {
  set handle [open $::env(ECO_SHIFT_HOLD)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> endpoint slack]} {
      puts "ERROR: unreadable line in $::env(ECO_SHIFT_HOLD): $line"
      exit 1
    }
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
      puts "shift hold endpoint $endpoint not found, left as it is"
      continue
    }
    if {[pad_endpoint $pin " (shift hold $slack ps)"]} {
      puts "shift hold $slack ps at $endpoint: one delay cell"
      incr shift_padded
    }
  }
  puts "shift hold endpoints padded: $shift_padded of [llength $lines]"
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
puts "buffers added: $buffers ($slew_buffers for slew, $padded at endpoint pins, $moved_padded at moved registers, $shift_padded for mode shift), cells resized: [expr {[dict size $changed] - $buffers}]"
# Instances on the clock nets that the port step rewired get their nets
# routed again too.
dict for {name inst} $rewired {
  dict set changed $name $inst
}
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
report_slew "placed"
if {$setup_after < min($setup_before, $setup_target)} {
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

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_buffers.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_buffers_drc.rpt \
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

# New and rerouted nets are still estimated here. Sign-off's extraction
# judges them.
report_hold "after" $hold_margin
report_slew "after"

# A netlist cannot hold an instance and a net of one name, and sign-off's
# extraction then leaves such a net without parasitics.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "ERROR: instance and net share the name [$inst getName]"
    exit 1
  }
}
write_db $database
write_def [file rootname $database].def
