# ============================================================================
# bus_report.tcl
# Slack, distance, repeaters and layers of every wide bus
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# openroad passes no script arguments, so the inputs come from the environment.
proc input_value {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set database   [input_value BUS_DATABASE]
set sdc        [input_value BUS_SDC]
set parasitics [input_value BUS_SPEF]

foreach {name value} [list BUS_DATABASE $database BUS_SDC $sdc] {
  if {$value eq "" || ![file readable $value]} {
    puts stderr "bus_report: $name is not a readable file: '$value'"
    exit 1
  }
}
if {$parasitics ne "" && ![file readable $parasitics]} {
  puts stderr "bus_report: BUS_SPEF is not a readable file: '$parasitics'"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries, design and parasitics
# ----------------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set library_dir $platform/lib/NLDM

# SS views of the three threshold voltages, as the flow's slow corner
set libraries {}
foreach threshold {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${threshold}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts stderr "bus_report: expected one SS library for $family $threshold, found [llength $found]"
      exit 1
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $library_dir/fakeram_256x64.lib $library_dir/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}

# A database with extracted parasitics has its clock tree, so the clocks
# are propagated as the constraints do after the tree; a placed one keeps
# ideal clocks.
read_db $database
if {$parasitics ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $platform/setRC.tcl

if {$parasitics eq ""} {
  estimate_parasitics -placement
  set parasitic_source "placement estimate"
} else {
  read_spef $parasitics
  set parasitic_source "extracted ([file tail $parasitics])"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bus stages
# ----------------------------------------------------------------------------

# Synthesis keeps one input station and one sample line for both FIR halves
# (u_fir1.station, u_fir0.sample_line), so both windows start from that copy.
# Each stage is {bus stage edges from to}. A side is a list of {kind pattern}
# terms, with kind cells, pins or ports. Pins on the source side are timed
# from their instance, because a macro output pin is not a startpoint.
set stages {
  {samples-in  port          E0      {{ports smp_data*}}
                                     {{cells u_sample_in.pair_data*}}}
  {samples-in  to-align      E0-E1   {{cells u_sample_in.pair_data*}}
                                     {{cells u_align0.*} {cells u_align1.*} {cells u_sample_in.trailing_pair*}}}

  {delay0      write         fill    {{cells u_align0.write_word*}}
                                     {{pins u_align0.u_buffer.u_sram/wdata_in*}}}
  {delay0      macro-read    read    {{pins u_align0.u_buffer.u_sram/rdata_out*}}
                                     {{cells u_align0.u_buffer.read_data*}}}
  {delay0      to-output     E0-E1   {{cells u_align0.u_buffer.read_data*}}
                                     {{cells u_align0.low_word*} {cells u_align0.out_pair*}}}
  {delay1      write         fill    {{cells u_align1.write_word*}}
                                     {{pins u_align1.u_buffer.u_sram/wdata_in*}}}
  {delay1      macro-read    read    {{pins u_align1.u_buffer.u_sram/rdata_out*}}
                                     {{cells u_align1.u_buffer.read_data*}}}
  {delay1      to-output     E0-E1   {{cells u_align1.u_buffer.read_data*}}
                                     {{cells u_align1.low_word*} {cells u_align1.out_pair*}}}

  {samples     gain-station  E2-E3   {{cells u_gain.gained*}}
                                     {{cells u_fir1.station*}}}
  {samples     sample-line   E3-E4   {{cells u_fir1.station*}}
                                     {{cells u_fir0.sample_line*} {cells u_fir1.sample_line*}}}
  {samples     fir0-window   E5-E6   {{cells u_fir1.station*} {cells u_fir0.sample_line*} {cells u_fir1.sample_line*}}
                                     {{cells u_fir0.product_*}}}
  {samples     fir1-window   E5-E6   {{cells u_fir1.station*} {cells u_fir0.sample_line*} {cells u_fir1.sample_line*}}
                                     {{cells u_fir1.product_*}}}

  {coef0-read  macro-read    E3-E4   {{pins u_coef.u_copy0_reader*.u_sram/rd_out*}}
                                     {{cells u_coef.u_copy0_reader*.read_data*}}}
  {coef0-read  to-fir0       E4-E5   {{cells u_coef.u_copy0_reader*.read_data*}}
                                     {{cells u_fir0.coefficient*}}}
  {coef1-read  macro-read    E3-E4   {{pins u_coef.u_copy1_reader*.u_sram/rd_out*}}
                                     {{cells u_coef.u_copy1_reader*.read_data*}}}
  {coef1-read  to-fir1       E4-E5   {{cells u_coef.u_copy1_reader*.read_data*}}
                                     {{cells u_fir1.coefficient*}}}

  {coef-write  to-copy0      idle    {{cells u_regs.coef_request_high*} {cells u_regs.coef_wdata_low*}}
                                     {{pins u_coef.u_copy0_reader*.u_sram/wd_in*}}}
  {coef-write  to-copy1      idle    {{cells u_regs.coef_request_high*} {cells u_regs.coef_wdata_low*}}
                                     {{pins u_coef.u_copy1_reader*.u_sram/wd_in*}}}
  {coef-back   to-regs       idle    {{cells u_coef.u_copy*_reader*.read_data*}}
                                     {{cells u_regs.s_axi_rdata*} {cells u_regs.coef_rdata_high*}}}

  {offsets     to-fir0       E17-E18 {{cells u_adapt.offset[0]*}}
                                     {{cells u_fir0.coefficient*}}}
  {offsets     to-fir1       E17-E18 {{cells u_adapt.offset[1]*}}
                                     {{cells u_fir1.coefficient*}}}

  {fir-out     to-detector   E9-E10  {{cells u_fir0.z*} {cells u_fir1.z*} {cells u_fir0.tag_line[6]*}}
                                     {{cells u_detector.*}}}

  {hist-write  port          fill    {{ports hist_data*}}
                                     {{cells u_history.word_data*}}}
  {hist-write  word-station  fill    {{cells u_history.word_data*}}
                                     {{cells u_history.write_data*}}}
  {hist-write  to-slot0      fill    {{cells u_history.write_data*}}
                                     {{pins u_history.u_slot0_macro*.u_sram/wd_in*}}}
  {hist-write  to-slot1      fill    {{cells u_history.write_data*}}
                                     {{pins u_history.u_slot1_macro*.u_sram/wd_in*}}}

  {hist-read   slot0-macro   E4-E5   {{pins u_history.u_slot0_macro*.u_sram/rd_out*}}
                                     {{cells u_history.u_slot0_macro*.read_data*}}}
  {hist-read   slot1-macro   E4-E5   {{pins u_history.u_slot1_macro*.u_sram/rd_out*}}
                                     {{cells u_history.u_slot1_macro*.read_data*}}}
  {hist-read   slot0-select  E5-E8   {{cells u_history.u_slot0_macro*.read_data*}}
                                     {{cells u_history.upper_current*} {cells u_history.lower_current*}}}
  {hist-read   slot1-select  E5-E8   {{cells u_history.u_slot1_macro*.read_data*}}
                                     {{cells u_history.upper_current*} {cells u_history.lower_current*}}}
  {hist-read   bit-select    E8-E9   {{cells u_history.upper_current*} {cells u_history.lower_current*}}
                                     {{cells u_history.hist_bits*}}}
  {hist-read   to-detector   E9-E10  {{cells u_history.hist_bits*}}
                                     {{cells u_detector.*}}}

  {tables      mean          start   {{cells u_regs.cfg_mean*}}
                                     {{cells u_detector.mean*}}}
  {tables      pred          start   {{cells u_regs.cfg_pred*}}
                                     {{cells u_detector.pred*}}}
  {tables      profile       start   {{cells u_regs.cfg_profile*}}
                                     {{cells u_phase.profile*}}}
  {tables      gain          start   {{cells u_regs.cfg_gain*}}
                                     {{cells u_gain.gain*}}}

  {axi-data    write         port    {{ports s_axi_wdata*}}
                                     {{cells u_regs.access_data*}}}
  {axi-data    read          port    {{cells u_regs.s_axi_rdata*}}
                                     {{ports s_axi_rdata*}}}
}

# ----------------------------------------------------------------------------
# Object helpers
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
        puts stderr "bus_report: unknown kind '$kind'"
        exit 1
      }
    }
    if {$count == 0} {
      lappend empty "$kind $pattern"
    }
    incr bits $count
  }
  return [list $timing $bits $xs $ys $nets $empty]
}

# Manhattan reach from a net's driver to its farthest load, in DBU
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
  if {$driver eq ""} {
    return 0
  }
  lassign $driver x0 y0
  set reach 0
  foreach load $loads {
    lassign $load x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  return $reach
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Follow each source net through buffers and inverters only, so the count
# holds the repeaters of the bus wires and none of the logic behind them.
proc trace_repeaters {nets} {
  set repeaters [dict create]
  set seen      [dict create]
  set pending   $nets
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
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      dict set repeaters $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list [dict size $repeaters] [dict keys $seen]]
}

# Routed length per layer, from the detailed-route wires of the nets
proc layer_lengths {nets dbu} {
  set lengths [dict create]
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
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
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
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  if {$total == 0.0} {
    return "unrouted"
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

set rows     {}
set failures {}

foreach stage $stages {
  lassign $stage bus name edges from_terms to_terms

  lassign [resolve_side $from_terms from] from_timing from_bits from_xs from_ys from_nets from_empty
  lassign [resolve_side $to_terms to] to_timing - - - - to_empty
  foreach term [concat $from_empty $to_empty] {
    lappend failures "$bus $name: '$term' matches nothing"
  }
  if {[llength $from_timing] == 0 || [llength $to_timing] == 0} {
    continue
  }

  # Every reached endpoint with its worst setup path
  set ends [find_timing_paths -from $from_timing -to $to_timing -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    lappend failures "$bus $name: no timed path between the groups"
    continue
  }
  set slack ""
  set to_xs {}
  set to_ys {}
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
    lassign [pin_location [get_property $end endpoint]] x y
    lappend to_xs $x
    lappend to_ys $y
  }
  set to_bits [llength $ends]

  # Centroids and distance
  set from_x [expr {[mean $from_xs] / $dbu}]
  set from_y [expr {[mean $from_ys] / $dbu}]
  set to_x   [expr {[mean $to_xs] / $dbu}]
  set to_y   [expr {[mean $to_ys] / $dbu}]
  set distance [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]

  # Repeaters, mean spacing and the longest driven segment
  lassign [trace_repeaters [lsort -unique $from_nets]] repeater_count bus_nets
  set per_bit [expr {$repeater_count / double($from_bits)}]
  set spacing [expr {$distance / ($per_bit + 1.0)}]
  set longest 0.0
  foreach net $bus_nets {
    set longest [expr {max($longest, [net_reach $net] / double($dbu))}]
  }

  set layers [layer_summary [layer_lengths $bus_nets $dbu]]

  lappend rows [list $bus $name $edges $from_bits $to_bits [format %.1f $slack] \
                  [format %.1f $distance] $repeater_count [format %.2f $per_bit] \
                  [format %.1f $spacing] [format %.1f $longest] \
                  [format "%.0f,%.0f" $from_x $from_y] [format "%.0f,%.0f" $to_x $to_y] \
                  $layers]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "database    [file normalize $database]"
puts "constraints [file normalize $sdc]"
puts "parasitics  $parasitic_source"
puts "libraries   SS, LVT RVT SLVT, fakeram_256x64, fakeregfile_128x64"
puts ""

set format "%-11s %-13s %-7s %5s %5s %7s %6s %5s %5s %7s %7s %-9s %-9s %s"
puts [format $format Bus Stage Edges From To Slack Dist Rep Rep/b Spacing Longest From To Layers]
puts [format $format "" "" "" bits ends ps um "" "" um um "x,y um" "x,y um" "% of length"]
puts [string repeat - 128]
foreach row $rows {
  puts [format $format {*}$row]
}

if {[llength $failures] > 0} {
  puts ""
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
