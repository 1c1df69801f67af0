# ============================================================================
# path_report.tcl
# Worst paths of the hand-off views in full
# ============================================================================

proc fail {message} {
  puts stderr "path_report: FAIL $message"
  exit 1
}

proc input_value {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set views  [input_value VIEWS_DIR]
set mode   [input_value PATH_MODE]
set corner [input_value PATH_CORNER]
set check  [input_value PATH_CHECK]
set count  [input_value PATH_COUNT]
set report [input_value PATH_REPORT]

set library_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $library_lists $corner]} {
  fail "unknown corner '$corner'"
}
set checks {setup max hold min}
if {![dict exists $checks $check]} {
  fail "unknown check '$check'"
}
set path_delay [dict get $checks $check]
if {![string is integer -strict $count] || $count < 1} {
  fail "path count '$count' is not a positive number"
}
if {$report eq ""} {
  fail "PATH_REPORT is not set"
}

set views   [file normalize $views]
set netlist $views/allerion_rdc.v
set spef    $views/allerion_rdc_$corner.spef
set sdc     $views/allerion_rdc_$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

# ----------------------------------------------------------------------------
# Kit views of one corner and the hand-off netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Only this corner's libraries are loaded. With a second corner in the
# session, the fast corner's arcs take the slow corner's delays.
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_verilog $netlist
link_design allerion_rdc
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The hand-off SDC is read as chip integration reads it, with the two
# switches that the flow sets.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Every path group gives its worst endpoints, and the slack sort across
# groups leaves the worst of the design first.
set ends [find_timing_paths -path_delay $path_delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
  fail "[llength $ends] $check paths found in mode $mode at $corner, $count asked for"
}
set ends [lrange $ends 0 [expr {$count - 1}]]

# Path ends live only until the next search, so their pins are kept.
set pairs {}
set channel [open $report w]
puts $channel [format "== %s, mode %s, corner %s, %d worst" $check $mode $corner $count]
puts $channel "netlist     $netlist"
puts $channel "parasitics  $spef"
puts $channel "constraints $sdc"
set index 0
foreach end $ends {
  incr index
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  if {![string is double -strict $slack] || abs($slack) > 1e5} {
    fail "unparsed slack '$slack' at [get_full_name $end_pin]"
  }
  lappend pairs [list $start_pin $end_pin]
  puts $channel [format "path %d  %+.2f ps  %s -> %s" $index $slack \
    [get_full_name $start_pin] [get_full_name $end_pin]]
  puts [format "path_report: %s %s %s path %d %+.2f ps" $mode $corner $check $index $slack]
}
puts $channel ""
close $channel

# Each path is reported again between its own start and end, which gives
# the same worst path with the clock network expanded.
foreach pair $pairs {
  lassign $pair start_pin end_pin
  report_checks -path_delay $path_delay -from $start_pin -to $end_pin \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 >> $report
}
