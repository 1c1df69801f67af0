# ============================================================================
# views_sdc.tcl
# Hand-off constraints of one mode, self-contained
# ============================================================================

set mode   $::env(VIEW_MODE)
set source $::env(VIEW_SDC_SOURCE)
set target $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Final layout at every corner
# ----------------------------------------------------------------------------

define_corners SS TT FF
foreach {corner list} {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($list) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# ----------------------------------------------------------------------------
# Committed constraints, as sign-off reads them
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $source

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# With all three corners loaded, at_mean_arrival picks the register whose
# clock pin is nearest the mean latency at every corner at once. Sign-off
# picks one for each corner in a session of its own.
#
# In mode shift this session leaves the registers behind the clock gates
# untimed (the kit's gate passes no edge with test_mode high), so its mean
# is that of the ungated registers alone, 43 ps early at SS. The clock tree
# is the same in both modes, so mode func, where every register is timed,
# writes its means to VIEW_MEANS and mode shift takes the timed register
# nearest them.
set input [open $source]
set text [read $input]
close $input

set means_file $::env(VIEW_MEANS)
set target_means {}
if {$mode ne "func"} {
  set handle [open $means_file]
  set target_means [read $handle]
  close $handle
}

set references {}
set found_means {}
foreach clock [regexp -all -inline {\[at_mean_arrival \w+\]} $text] {
  set clock [string trim [lindex $clock 1] {[]}]
  if {[dict exists $references $clock]} {
    continue
  }
  lassign [::clock_arrival::measure $clock] name latencies means
  dict for {corner seconds} $means {
    dict set found_means $clock $corner [sta::time_sta_ui $seconds]
  }

  if {$mode eq "func"} {
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} {
      error "views_sdc: $clock has no reference register"
    }
    set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    set targets [dict get $found_means $clock]
  } else {
    set targets [dict get $target_means $clock]
    set pin ""
    set best 1e9
    dict for {candidate corners} $latencies {
      set rising [::clock_arrival::at_vertex [lindex [$candidate vertices] 0] rise 1]
      if {![dict exists $rising $clock]} {
        continue
      }
      set off 0.0
      foreach corner {SS TT FF} {
        set latency [sta::time_sta_ui [dict get $rising $clock $corner]]
        set off [expr {max($off, abs($latency - [dict get $targets $corner]))}]
      }
      if {$off < $best || ($off == $best && [get_full_name $candidate] < [get_full_name $pin])} {
        set best $off
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      error "views_sdc: $clock has no timed register in mode $mode"
    }
  }
  dict set references $clock [get_full_name $pin]

  foreach corner {SS TT FF} {
    set latency [sta::time_sta_ui [dict get $latencies $pin $corner]]
    puts [format "views_sdc: %s %s at %s, %.1f ps against a mean of %.1f ps (%.1f ps in this session)" \
      $mode $clock $corner $latency [dict get $targets $corner] [dict get $found_means $clock $corner]]
  }
  puts "views_sdc: $mode $clock reference [get_full_name $pin]"
}
if {$mode eq "func"} {
  set handle [open $means_file w]
  puts $handle $found_means
  close $handle
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    set line "# Registers nearest the mean clock arrival at SS, TT and FF"
  }
  foreach {clock pin} $references {
    set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set line [string map [list "\[at_mean_arrival $clock\]" $words] $line]
  }
  lappend lines $line
}
set text "[join $lines \n]\n"

foreach word {source at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[regexp -line "^\[^#\]*\\m$word\\M" $text found]} {
    error "views_sdc: $target would still need the outside line: $found"
  }
}

set output [open $target w]
puts -nonewline $output $text
close $output
puts "views_sdc: wrote $target"
