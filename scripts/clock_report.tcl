# ============================================================================
# clock_report.tcl
# Clock skew, insertion delay and slew on the final layout
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode    $::env(CLOCK_MODE)
set corner  $::env(CLOCK_CORNER)
set sdc     $::env(CLOCK_SDC)
set report  $::env(CLOCK_REPORT)
set results $::env(RESULTS_DIR)

# Clock-pin slew at the typical corner, from the kit's figure for sign-off
set pin_slew_limit 60.0
if {[info exists ::env(CLOCK_PIN_SLEW_LIMIT_PS)]} {
  set pin_slew_limit $::env(CLOCK_PIN_SLEW_LIMIT_PS)
}

# The specification sets no skew limit inside the block, so skew is judged
# only where one is given.
set skew_limit ""
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

set library_lists {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
set database   $results/6_final.odb
set parasitics $results/6_final.spef
if {[info exists ::env(CLOCK_DATABASE)]} {
  set database   $::env(CLOCK_DATABASE)
  set parasitics $::env(CLOCK_PARASITICS)
}
read_db $database
read_spef $parasitics

# The SDC holds scan_en low in func mode only when it is read as sign-off
# reads it, so the mode is named the same way.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc

# Clock-path slew limit, if the SDC sets one
set path_slew_limit ""
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    regexp {\s(\d+(?:\.\d+)?)\s} "$line " -> value
    if {$path_slew_limit eq "" || $value < $path_slew_limit} {
      set path_slew_limit $value
    }
  }
}
close $sdc_file

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Each pin of the tree is listed once as {name kind group}. Buffers and
# inverters are followed, clock gates start a branch of their own, and every
# other load is a sink.
proc trace_clock {clock_name port_net} {
  set pins {}
  set pending [list [list $port_net $clock_name]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net group
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   [$inst getName]/[[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set kind buffer
        set next_group $group
      } elseif {[string match ICG* $master]} {
        set kind gate
        set next_group "$clock_name [$inst getName]"
      } else {
        if {[[$inst getMaster] isBlock]} {
          lappend pins [list $name sram $group]
        } else {
          lappend pins [list $name register $group]
        }
        continue
      }
      lappend pins [list $name $kind $group]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pins [list [$inst getName]/[[$output getMTerm] getName] $kind-out $group]
          lappend pending [list [$output getNet] $next_group]
        }
      }
    }
  }
  return $pins
}

set block [ord::get_db_block]
set tree {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port_net [[$block findBTerm [get_full_name $source]] getNet]
    lappend tree {*}[trace_clock $clock_name $port_net]
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at a sink, in ps, or "" where no edge
# arrives.
proc late_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc unreached_sinks {tree} {
  set count 0
  foreach entry $tree {
    lassign $entry name kind group
    if {$kind in {register sram} && [late_arrival $name] eq ""} {
      incr count
    }
  }
  return $count
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# the gated branches would go unmeasured in shift mode. The case analysis on
# scan_en is lifted for the measurement, which changes no clock path.
set notes {}
set unreached [unreached_sinks $tree]
if {$unreached > 0 && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  lappend notes "scan_en case analysis lifted: $unreached sinks had no clock edge through the held-open gates"
  set unreached [unreached_sinks $tree]
}

# ----------------------------------------------------------------------------
# Skew and insertion delay by register group
# ----------------------------------------------------------------------------

set failures {}
set lines {}
lappend lines "Clock tree report: mode $mode, corner $corner"
lappend lines "Late arrivals of the rising edge at the sinks, in ps. Skew is the spread of those arrivals."
lappend lines ""
lappend lines [format "%-36s %-9s %6s %9s %9s %9s %7s" Group Sinks Count "Min" "Mean" "Max" "Skew"]

set groups {}
foreach entry $tree {
  lassign $entry name kind group
  if {$kind ni {register sram}} {
    continue
  }
  set arrival [late_arrival $name]
  if {$arrival eq ""} {
    lappend failures "NO EDGE  $name ($group)"
    continue
  }
  dict lappend groups [list $group $kind] $arrival
  dict lappend groups [list [lindex $group 0] all] $arrival
}

foreach key [lsort [dict keys $groups]] {
  lassign $key group kind
  set values [dict get $groups $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  lappend lines [format "%-36s %-9s %6d %9.1f %9.1f %9.1f %7.1f" $group $kind [llength $values] $low $mean $high $skew]
  if {$skew_limit ne "" && $skew > $skew_limit} {
    lappend failures [format "OVER skew %.1f ps > %s ps at %s %s" $skew $skew_limit $group $kind]
  }
}

# ----------------------------------------------------------------------------
# Port registers by interface
# ----------------------------------------------------------------------------

# Sign-off judges each port register against the mean of its clock's port
# registers, so the groups are listed against that mean.
source [file join [file dirname [info script]] .. flow port_registers.tcl]

lappend lines ""
lappend lines "Port registers by interface, late arrivals in ps, offset of the farthest from its clock's port-register mean"
lappend lines [format "%-12s %-8s %6s %9s %9s %9s %7s %8s" Interface Clock Count "Min" "Mean" "Max" "Spread" "Offset"]

set port_arrivals {}
foreach {interface names} [port_register_groups] {
  foreach name $names {
    set pins [get_pins -quiet "$name/CLK"]
    if {[llength $pins] == 0} {
      lappend failures "NO PIN   $name/CLK (port register of $interface)"
      continue
    }
    set arrival [late_arrival [get_full_name $pins]]
    if {$arrival eq ""} {
      lappend failures "NO EDGE  $name/CLK (port register of $interface)"
      continue
    }
    set clock [get_property [lindex [get_property $pins clocks] 0] name]
    dict lappend port_arrivals [list $interface $clock] $arrival
    dict lappend port_arrivals [list * $clock] $arrival
  }
}
foreach key [lsort [dict keys $port_arrivals]] {
  lassign $key interface clock
  set values [dict get $port_arrivals $key]
  set all    [dict get $port_arrivals [list * $clock]]
  set clock_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [expr {max($high - $clock_mean, $clock_mean - $low)}]
  lappend lines [format "%-12s %-8s %6d %9.1f %9.1f %9.1f %7.1f %8.1f" \
    [expr {$interface eq "*" ? "all" : $interface}] $clock [llength $values] $low $mean $high [expr {$high - $low}] $offset]
}
if {[dict size $port_arrivals] == 0} {
  lappend failures "NO PORT REGISTERS  none was found on the interfaces' port paths"
}

# ----------------------------------------------------------------------------
# Slew at every pin of the tree
# ----------------------------------------------------------------------------

lappend lines ""
lappend lines "Slew, worst of rise and fall, late, in ps"
lappend lines [format "%-12s %6s %9s  %s" Kind Count "Worst" "Pin"]

set worst {}
set counts {}
set checked 0
foreach entry $tree {
  lassign $entry name kind group
  set slew [get_property [get_pins $name] slew_max]
  incr checked
  dict incr counts $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }

  if {$path_slew_limit ne "" && $slew > $path_slew_limit} {
    lappend failures [format "OVER clock-path slew %.1f ps > %s ps at %s" $slew $path_slew_limit $name]
  }

  # Clock pins are the sinks and the clock inputs of the gates.
  set clock_pin [expr {$kind in {register sram gate}}]
  if {$corner eq "typical" && $clock_pin && $slew > $pin_slew_limit} {
    lappend failures [format "OVER clock-pin slew %.1f ps > %s ps at %s" $slew $pin_slew_limit $name]
  }
}
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] slew name
  lappend lines [format "%-12s %6d %9.1f  %s" $kind [dict get $counts $kind] $slew $name]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lappend lines ""
lappend lines "Database: $database"
lappend lines "Parasitics: $parasitics"
if {$path_slew_limit eq ""} {
  lappend lines "The SDC sets no clock-path slew limit."
} else {
  lappend lines "Clock-path slew limit from the SDC: $path_slew_limit ps, at every pin of the tree"
}
if {$corner eq "typical"} {
  lappend lines "Clock-pin slew limit at the typical corner: $pin_slew_limit ps"
}
foreach note $notes {
  lappend lines "Note: $note"
}
if {$checked == 0} {
  lappend failures "NO TREE  no clock pin was found"
}
foreach failure $failures {
  lappend lines $failure
}
lappend lines [expr {[llength $failures] == 0 ? "PASS clock tree, $mode $corner" : "FAIL clock tree, $mode $corner: [llength $failures] findings"}]

set output [open $report w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]

exit [expr {[llength $failures] == 0 ? 0 : 1}]
