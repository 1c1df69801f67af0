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
set input [open $source]
set text [read $input]
close $input

set references {}
foreach clock [regexp -all -inline {\[at_mean_arrival \w+\]} $text] {
  set clock [string trim [lindex $clock 1] {[]}]
  if {[dict exists $references $clock]} {
    continue
  }
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    error "views_sdc: $clock has no reference register"
  }
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  dict set references $clock [get_full_name $pin]

  lassign [::clock_arrival::measure $clock] name latencies means
  foreach corner {SS TT FF} {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set latency [sta::time_sta_ui [dict get $latencies $pin $corner]]
    puts [format "views_sdc: %s %s at %s, %.1f ps against a mean of %.1f ps" \
      $mode $clock $corner $latency $mean]
  }
  puts "views_sdc: $mode $clock reference [get_full_name $pin]"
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
