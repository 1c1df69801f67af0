# ============================================================================
# bus_report.tcl
# Routed slack, repeaters and layers of every wide bus
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "bus_report: FAIL $message"
  exit 1
}

proc input_value {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

# openroad passes no script arguments, so the run's folder comes from the
# environment. Its files are the ones that sign-off read.
set run [input_value BUS_RUN]
if {$run eq "" || ![file isdirectory $run]} {
  fail "BUS_RUN is not a folder: '$run'"
}
set run        [file normalize $run]
set database   $run/build/flow/results/asap7/allerion_rdc/base/6_final.odb
set parasitics $run/build/signoff/allerion_rdc/parasitics/SS.spef
set sdc        $run/constraints/allerion_rdc_func.sdc
foreach file [list $database $parasitics $sdc] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

set report_file [input_value BUS_REPORT]
set paths_file  [input_value BUS_PATHS]
set bus_names   [input_value BUS_NAMES]

# ----------------------------------------------------------------------------
# Bus stages
# ----------------------------------------------------------------------------

# Each stage is {bus stage edges source sink from to}. Source and sink name
# the stations at its two ends. A side is a list of {kind pattern} terms,
# with kind cells, pins or ports. Synthesis keeps one input station and one
# sample line for both FIR halves (u_fir1.station, u_fir0.sample_line), so
# both windows start from that copy.
set stages {
  {samples-in  port          E0      pins         pair_data
     {{ports smp_data*}}
     {{cells u_sample_in.pair_data*}}}
  {samples-in  to-align      E0-E1   pair_data    align
     {{cells u_sample_in.pair_data*}}
     {{cells u_align0.*} {cells u_align1.*} {cells u_sample_in.trailing_pair*}}}
  {samples     to-gain       E1-E2   out_pair     gained
     {{cells u_align0.out_pair*} {cells u_align1.out_pair*} {cells u_sample_in.trailing_pair*}}
     {{cells u_gain.gained*}}}
  {samples     gain-station  E2-E3   gained       station
     {{cells u_gain.gained*}}
     {{cells u_fir1.station*}}}
  {samples     sample-line   E3-E4   station      line
     {{cells u_fir1.station*}}
     {{cells u_fir0.sample_line*} {cells u_fir1.sample_line*}}}
  {samples     fir0-window   E5-E6   line         products0
     {{cells u_fir1.station*} {cells u_fir0.sample_line*} {cells u_fir1.sample_line*}}
     {{cells u_fir0.product_*}}}
  {samples     fir1-window   E5-E6   line         products1
     {{cells u_fir1.station*} {cells u_fir0.sample_line*} {cells u_fir1.sample_line*}}
     {{cells u_fir1.product_*}}}

  {delay0      write         fill    write_word   sram
     {{cells u_align0.write_word*}}
     {{pins u_align0.u_buffer.u_sram/wdata_in*}}}
  {delay0      macro-read    read    sram         wrapper
     {{pins u_align0.u_buffer.u_sram/rdata_out*}}
     {{cells u_align0.u_buffer.read_data*}}}
  {delay0      to-output     E0-E1   wrapper      out_pair
     {{cells u_align0.u_buffer.read_data*}}
     {{cells u_align0.low_word*} {cells u_align0.out_pair*}}}
  {delay1      write         fill    write_word   sram
     {{cells u_align1.write_word*}}
     {{pins u_align1.u_buffer.u_sram/wdata_in*}}}
  {delay1      macro-read    read    sram         wrapper
     {{pins u_align1.u_buffer.u_sram/rdata_out*}}
     {{cells u_align1.u_buffer.read_data*}}}
  {delay1      to-output     E0-E1   wrapper      out_pair
     {{cells u_align1.u_buffer.read_data*}}
     {{cells u_align1.low_word*} {cells u_align1.out_pair*}}}

  {coef0-read  macro-read    E3-E4   sram         wrapper
     {{pins u_coef.u_copy0_reader*.u_sram/rd_out*}}
     {{cells u_coef.u_copy0_reader*.read_data*}}}
  {coef0-read  to-fir0       E4-E5   wrapper      coefficient0
     {{cells u_coef.u_copy0_reader*.read_data*}}
     {{cells u_fir0.coefficient*}}}
  {coef1-read  macro-read    E3-E4   sram         wrapper
     {{pins u_coef.u_copy1_reader*.u_sram/rd_out*}}
     {{cells u_coef.u_copy1_reader*.read_data*}}}
  {coef1-read  to-fir1       E4-E5   wrapper      coefficient1
     {{cells u_coef.u_copy1_reader*.read_data*}}
     {{cells u_fir1.coefficient*}}}

  {coef-write  to-core       idle    coef_request request_data
     {{cells u_regs.coef_request_high*} {cells u_regs.coef_wdata_low*}}
     {{cells u_coef.request_data*}}}
  {coef-write  to-copy0      idle    request_data sram
     {{cells u_coef.request_data*}}
     {{pins u_coef.u_copy0_reader*.u_sram/wd_in*}}}
  {coef-write  to-copy1      idle    request_data sram
     {{cells u_coef.request_data*}}
     {{pins u_coef.u_copy1_reader*.u_sram/wd_in*}}}
  {coef-back   to-regs       idle    wrapper      rdata
     {{cells u_coef.u_copy*_reader*.read_data*}}
     {{cells u_regs.s_axi_rdata*} {cells u_regs.coef_rdata_high*}}}

  {offsets     to-fir0       E17-E18 offset0      coefficient0
     {{cells u_adapt.offset[0]*}}
     {{cells u_fir0.coefficient*}}}
  {offsets     to-fir1       E17-E18 offset1      coefficient1
     {{cells u_adapt.offset[1]*}}
     {{cells u_fir1.coefficient*}}}

  {fir-out     to-detector   E9-E10  z            detector
     {{cells u_fir0.z*} {cells u_fir1.z*} {cells u_fir0.tag_line[6]*}}
     {{cells u_detector.*}}}

  {hist-write  port          fill    pins         word_data
     {{ports hist_data*}}
     {{cells u_history.word_data*}}}
  {hist-write  word-station  fill    word_data    write_data
     {{cells u_history.word_data*}}
     {{cells u_history.write_data*}}}
  {hist-write  to-slot0      fill    write_data   sram
     {{cells u_history.write_data*}}
     {{pins u_history.u_slot0_macro*.u_sram/wd_in*}}}
  {hist-write  to-slot1      fill    write_data   sram
     {{cells u_history.write_data*}}
     {{pins u_history.u_slot1_macro*.u_sram/wd_in*}}}

  {hist-read   slot0-macro   E4-E5   sram         wrapper
     {{pins u_history.u_slot0_macro*.u_sram/rd_out*}}
     {{cells u_history.u_slot0_macro*.read_data*}}}
  {hist-read   slot1-macro   E4-E5   sram         wrapper
     {{pins u_history.u_slot1_macro*.u_sram/rd_out*}}
     {{cells u_history.u_slot1_macro*.read_data*}}}
  {hist-read   slot0-select  E5-E8   wrapper      current
     {{cells u_history.u_slot0_macro*.read_data*}}
     {{cells u_history.upper_current*} {cells u_history.lower_current*}}}
  {hist-read   slot1-select  E5-E8   wrapper      current
     {{cells u_history.u_slot1_macro*.read_data*}}
     {{cells u_history.upper_current*} {cells u_history.lower_current*}}}
  {hist-read   bit-select    E8-E9   current      hist_bits
     {{cells u_history.upper_current*} {cells u_history.lower_current*}}
     {{cells u_history.hist_bits*}}}
  {hist-read   to-detector   E9-E10  hist_bits    detector
     {{cells u_history.hist_bits*}}
     {{cells u_detector.*}}}

  {tables      mean          start   cfg_mean     mean
     {{cells u_regs.cfg_mean*}}
     {{cells u_detector.mean*}}}
  {tables      pred          start   cfg_pred     pred
     {{cells u_regs.cfg_pred*}}
     {{cells u_detector.pred*}}}
  {tables      profile       start   cfg_profile  profile
     {{cells u_regs.cfg_profile*}}
     {{cells u_phase.profile*}}}
  {tables      gain          start   cfg_gain     gain
     {{cells u_regs.cfg_gain*}}
     {{cells u_gain.gain*}}}

  {axi-data    write         port    pins         access_data
     {{ports s_axi_wdata*}}
     {{cells u_regs.access_data*}}}
  {axi-data    read          port    s_axi_rdata  pins
     {{cells u_regs.s_axi_rdata*}}
     {{ports s_axi_rdata*}}}
}

# A named bus must exist, so that a mistyped name cannot pass with no rows.
set known {}
foreach stage $stages {
  lappend known [lindex $stage 0]
}
set known [lsort -unique $known]
foreach name $bus_names {
  if {$name ni $known} {
    fail "no bus named '$name' (buses: [join $known {, }])"
  }
}
if {[llength $bus_names] > 0} {
  set chosen {}
  foreach stage $stages {
    if {[lindex $stage 0] in $bus_names} {
      lappend chosen $stage
    }
  }
  set stages $chosen
}

# ----------------------------------------------------------------------------
# Libraries, design, parasitics and constraints
# ----------------------------------------------------------------------------

# Slow corner, as the flow and sign-off load it
set libraries [concat [input_value WC_NLDM_LIB_FILES] [input_value ADDITIONAL_LIBS]]
if {[llength $libraries] == 0} {
  fail "WC_NLDM_LIB_FILES and ADDITIONAL_LIBS are empty (run through make bus-report)"
}
foreach name {fakeram_256x64 fakeregfile_128x64} {
  if {[lsearch -glob $libraries */$name.lib] < 0} {
    fail "no library of $name among the SS libraries"
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  read_liberty $library
}

read_db $database

# The parasitics come ahead of the constraints, because the port budgets
# count from the mean clock arrival that the SDC measures on this layout.
read_spef $parasitics

# The SDC propagates the clocks once the tree is built, and holds scan_en
# low in this mode only when it is read as sign-off reads it.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $sdc

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Drivers that the parasitics leave out, by pin name. The report indents
# each driver by one space and the loads of a partly annotated net by two.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
set listed      ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
    set listed [expr {$listed eq "" ? $count : $listed + $count}]
  } elseif {$listed ne "" && [regexp {^ (\S+)\s*$} $line -> name]} {
    dict set unannotated $name 1
  }
}
if {$listed eq "" || [dict size $unannotated] != $listed} {
  fail "parasitic annotation report not parsed ([dict size $unannotated] of '$listed' drivers read)"
}

# ----------------------------------------------------------------------------
# Netlist and geometry procedures
# ----------------------------------------------------------------------------

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [box_center [[$iterm getInst] getBBox]]
  }
  return [list $x $y]
}

proc pin_location {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm ne "NULL" && $iterm ne ""} {
    return [iterm_location $iterm]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  return [box_center [$bterm getBBox]]
}

proc distance_um {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# An output pin without loads, or an input pin that is tied or open, carries
# no bit of the bus.
proc carries_bit {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {[$iterm isOutputSignal]} {
    return [expr {$loads + [llength [$net getBTerms]] > 0}]
  }
  return 1
}

# Only registers and macros start or end a stage, so a group may name a
# whole unit.
proc storage_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {DFF|SDF|DHL|DLL} [$master getName]]}]
}

# Hold buffers are delay cells of the hold repair and its ECO, and are
# counted apart from the repeaters.
proc repeater_kind {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  if {[regexp {^(hold|eco_hold)} [$inst getName]]} {
    return hold
  }
  return repeater
}

# A side resolves to {timing objects, bits, x list, y list, source nets,
# terms that matched nothing}. Source pins are timed from their instance,
# because a macro output pin is not a startpoint.
proc resolve_side {terms role} {
  set timing {}
  set bits   0
  set xs     {}
  set ys     {}
  set nets   {}
  set empty  {}
  foreach term $terms {
    lassign $term kind pattern
    set count 0
    switch $kind {
      cells {
        foreach cell [get_cells -quiet $pattern] {
          set inst [sta::sta_to_db_inst $cell]
          if {![storage_cell $inst]} {
            continue
          }
          lassign [box_center [$inst getBBox]] x y
          lappend xs $x
          lappend ys $y
          lappend timing $cell
          incr count
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [carries_bit $iterm]} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
      pins {
        set instances {}
        foreach pin [get_pins -quiet $pattern] {
          set iterm [lindex [sta::sta_to_db_pin $pin] 0]
          if {![carries_bit $iterm]} {
            continue
          }
          lassign [iterm_location $iterm] x y
          lappend xs $x
          lappend ys $y
          incr count
          if {$role eq "from"} {
            lappend nets [$iterm getNet]
            lappend instances [get_full_name [sta::Pin_instance $pin]]
          } else {
            lappend timing $pin
          }
        }
        foreach name [lsort -unique $instances] {
          lappend timing [get_cells $name]
        }
      }
      ports {
        foreach port [get_ports -quiet $pattern] {
          set bterm [sta::sta_to_db_port $port]
          lassign [box_center [$bterm getBBox]] x y
          lappend xs $x
          lappend ys $y
          lappend timing $port
          incr count
          if {$role eq "from"} {
            lappend nets [$bterm getNet]
          }
        }
      }
      default {
        fail "unknown kind '$kind'"
      }
    }
    if {$count == 0} {
      lappend empty "$kind $pattern"
    }
    incr bits $count
  }
  return [list $timing $bits $xs $ys $nets $empty]
}

# Manhattan reach from a net's driver to its farthest load, in um
proc net_reach {net} {
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [iterm_location $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [iterm_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [box_center [$bterm getBBox]]
    } else {
      lappend loads [box_center [$bterm getBBox]]
    }
  }
  set reach 0.0
  if {$driver eq ""} {
    return $reach
  }
  foreach load $loads {
    set reach [expr {max($reach, [distance_um $driver $load])}]
  }
  return $reach
}

proc net_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Follow each source net through buffers and inverters only, so the count
# holds the repeaters of the bus wires and none of the logic behind them.
proc trace_repeaters {nets} {
  set found   [dict create]
  set seen    [dict create]
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind eq ""} {
        continue
      }
      dict set found $inst $kind
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set repeaters 0
  set holds     0
  dict for {inst kind} $found {
    if {$kind eq "hold"} {
      incr holds
    } else {
      incr repeaters
    }
  }
  return [list $repeaters $holds [dict keys $seen]]
}

# Repeaters, hold buffers, wire length and longest wire segment of one
# timed path, from the driver and load pins of each net on it
proc path_wires {path_end} {
  set repeaters 0
  set holds     0
  set wire      0.0
  set longest   0.0
  set previous  ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set port [$pin is_top_level_port]
    set direction [get_property $pin direction]
    set drives [expr {($port && $direction eq "input") || (!$port && $direction eq "output")}]
    if {$previous ne "" && !$drives} {
      set length [distance_um [pin_location $previous] [pin_location $pin]]
      set wire    [expr {$wire + $length}]
      set longest [expr {max($longest, $length)}]
    }
    if {$drives && !$port} {
      set kind [repeater_kind [sta::sta_to_db_inst [$pin instance]]]
      if {$kind eq "hold"} {
        incr holds
      } elseif {$kind eq "repeater"} {
        incr repeaters
      }
    }
    set previous [expr {$drives ? $pin : ""}]
  }
  return [list $repeaters $holds $wire $longest]
}

# Routed length per layer, from the detailed-route wires of the nets
proc layer_lengths {nets} {
  set lengths       [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer  [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
    }
  }
  return $lengths
}

proc layer_summary {lengths} {
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if {$total == 0.0} {
    return ""
  }
  set parts {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set share [expr {round(100.0 * [dict get $lengths $layer] / $total)}]
    if {$share > 0} {
      lappend parts "$layer:$share"
    }
  }
  return [join $parts " "]
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

set rows       {}
set failures   {}
set worst_ends {}

foreach stage $stages {
  lassign $stage bus name edges source sink from_terms to_terms
  set label "$bus $name"

  lassign [resolve_side $from_terms from] from_timing from_bits from_xs from_ys from_nets from_empty
  lassign [resolve_side $to_terms to] to_timing - - - - to_empty
  foreach term [concat $from_empty $to_empty] {
    lappend failures "$label: '$term' matches nothing"
  }
  if {[llength $from_timing] == 0 || [llength $to_timing] == 0} {
    continue
  }

  # Every reached endpoint with its worst setup path
  set ends [find_timing_paths -from $from_timing -to $to_timing -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    lappend failures "$label: no timed path between the groups"
    continue
  }
  set slack ""
  set worst ""
  set to_xs {}
  set to_ys {}
  foreach end $ends {
    set value [get_property $end slack]
    if {![string is double -strict $value] || abs($value) > 1e5} {
      lappend failures "$label: unparsed slack '$value' at [get_full_name [get_property $end endpoint]]"
      set slack ""
      break
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set worst $end
    }
    lassign [pin_location [get_property $end endpoint]] x y
    lappend to_xs $x
    lappend to_ys $y
  }
  if {$slack eq ""} {
    continue
  }
  set to_bits [llength $ends]

  # Centroids and distance
  set from_point [list [mean $from_xs] [mean $from_ys]]
  set to_point   [list [mean $to_xs] [mean $to_ys]]
  set distance   [distance_um $from_point $to_point]

  # Repeaters of the bus nets, their mean spacing and the longest net
  lassign [trace_repeaters [lsort -unique $from_nets]] repeater_count hold_count bus_nets
  set per_bit [expr {$repeater_count / double($from_bits)}]
  set spacing [expr {$distance / ($per_bit + 1.0)}]
  set longest 0.0
  set bare    {}
  foreach net $bus_nets {
    set longest [expr {max($longest, [net_reach $net])}]
    if {[dict exists $unannotated [net_driver_name $net]]} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare] > 0} {
    lappend failures "$label: [llength $bare] nets without parasitics, [lindex $bare 0] first"
  }

  set layers [layer_summary [layer_lengths $bus_nets]]
  if {$layers eq ""} {
    lappend failures "$label: no routed wire on the bus nets"
    continue
  }

  # Repeaters and wire of the worst path itself
  lassign [path_wires $worst] path_repeaters path_holds path_wire path_segment

  set start_pin [get_property $worst startpoint]
  set end_pin   [get_property $worst endpoint]
  set start     [get_full_name $start_pin]
  set endpoint  [get_full_name $end_pin]
  lappend worst_ends [list $label $start_pin $end_pin]

  lappend rows [dict create \
    bus $bus stage $name edges $edges source $source sink $sink \
    bits $from_bits ends $to_bits slack [format %.1f $slack] \
    distance [format %.1f $distance] \
    from [format "%.0f,%.0f" {*}[lmap value $from_point {expr {$value / $dbu}}]] \
    to [format "%.0f,%.0f" {*}[lmap value $to_point {expr {$value / $dbu}}]] \
    repeaters $repeater_count holds $hold_count per_bit [format %.2f $per_bit] \
    spacing [format %.1f $spacing] longest [format %.1f $longest] \
    path_repeaters $path_repeaters path_holds $path_holds \
    path_wire [format %.1f $path_wire] path_segment [format %.1f $path_segment] \
    layers $layers start $start endpoint $endpoint]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "run          $run"
lappend lines "database     $database"
lappend lines "parasitics   $parasitics"
lappend lines "constraints  $sdc (func, propagated clocks)"
lappend lines "libraries    [llength $libraries] SS files: [join [lsort -unique [lmap library $libraries {file dirname $library}]] {, }]"
lappend lines [format "design WNS   %.1f ps (setup, func, SS)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines ""

lappend lines "Stages"
set format "%-11s %-13s %-7s %-12s %-12s %5s %5s %7s %6s %-9s %-9s"
lappend lines [format $format Bus Stage Edges Source Sink Bits Ends Slack Dist From To]
lappend lines [format $format "" "" "" station station "" "" ps um "x,y um" "x,y um"]
lappend lines [string repeat - 107]
foreach row $rows {
  lappend lines [format $format {*}[lmap key {bus stage edges source sink bits ends slack distance from to} {dict get $row $key}]]
}
lappend lines ""

lappend lines "Wires"
set format "%-11s %-13s %5s %5s %5s %7s %7s %5s %5s %6s %6s  %s"
lappend lines [format $format Bus Stage Rep Hold Rep/b Spacing Longest PRep PHold PWire PSeg Layers]
lappend lines [format $format "" "" "" "" "" um um "" "" um um "% of length"]
lappend lines [string repeat - 107]
foreach row $rows {
  lappend lines [format $format {*}[lmap key {bus stage repeaters holds per_bit spacing longest path_repeaters path_holds path_wire path_segment layers} {dict get $row $key}]]
}
lappend lines ""

lappend lines "Worst path of each stage"
foreach row $rows {
  lappend lines [format "%-11s %-13s %7s  %s -> %s" [dict get $row bus] [dict get $row stage] \
                   [dict get $row slack] [dict get $row start] [dict get $row endpoint]]
}

if {[llength $rows] == 0} {
  lappend failures "no stage was measured"
}
if {[llength $failures] > 0} {
  lappend lines ""
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
}

set text [join [lmap line $lines {string trimright $line}] \n]
puts $text
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel $text
  close $channel
}

# Full worst path of each stage, with the clock network
if {$paths_file ne "" && [llength $failures] == 0} {
  close [open $paths_file w]
  foreach worst $worst_ends {
    lassign $worst label start_pin end_pin
    set channel [open $paths_file a]
    puts $channel "# $label"
    close $channel
    report_checks -path_delay max -from $start_pin -to $end_pin \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_file
  }
}

if {[llength $failures] > 0} {
  exit 1
}
