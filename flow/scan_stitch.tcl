# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by placed location
# ============================================================================

# Each clock domain gets its own chains, cut from one serpentine through its
# flops, so that chain lengths differ by at most one and each link runs to a
# near neighbour.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# clock port, first chain, number of chains
set chain_plan {
    {clk     0  13}
    {reg_clk 13 3}
}

# The reset synchronizers stay plain flops. A scan flop on one of these names
# would put a chain into a synchronizer.
set synchronizer_patterns {*reset_sync.stage_first* *reset_sync.stage_second*}

# ----------------------------------------------------------------------------
# Clock root of a net
# ----------------------------------------------------------------------------

# Walks back through clock gates and buffers, so that a gated branch belongs
# to its master clock.
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set domain_flops [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern $name]} {
            utl::error FLW 911 "synchronizer flop $name is a scan flop"
        }
    }
    if {![$inst isPlaced]} {
        utl::error FLW 912 "scan flop $name is not placed"
    }

    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 913 "scan flop $name has no clock"
    }
    set net_name [$clock_net getName]
    if {![dict exists $roots $net_name]} {
        dict set roots $net_name [scan_clock_root $clock_net]
    }
    set root [dict get $roots $net_name]

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domain_flops $root [list $x $y $inst]
}

foreach {net_name root} $roots {
    puts "scan_stitch: clock net $net_name belongs to [expr {$root eq {} ? {no port} : $root}]"
}

set planned {}
foreach entry $chain_plan {
    lappend planned [lindex $entry 0]
}
foreach root [dict keys $domain_flops] {
    if {[lsearch -exact $planned $root] < 0} {
        set count [llength [dict get $domain_flops $root]]
        utl::error FLW 914 "$count scan flops on clock root '$root' have no chains"
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every scan port gets a buffer of its own at the core edge beside its pin,
# so that no port meets a flop or the output gate directly, and the hold
# repair has a cell to work from. The buffer and its net carry different
# names, which the SPEF reader needs.
proc scan_port_buffer {block master core_box bterm name} {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation [expr {[$core_box xMin] + 1000}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_data]
    return [list $buffer $net]
}

# ----------------------------------------------------------------------------
# Serpentine order and chain cut
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set dbu         [[$db getTech] getDbUnitsPerMicron]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
    utl::error FLW 910 "AND2x2_ASAP7_75t_L is not in the library"
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
    utl::error FLW 918 "BUFx2_ASAP7_75t_L is not in the library"
}
set core_box    [$block getCoreArea]
set chain_file  $::env(RESULTS_DIR)/scan_chains.txt
set chain_out   [open $chain_file w]
puts $chain_out "# chain index, clock port, length, inversions, then flops from scan_in"

foreach entry $chain_plan {
    lassign $entry clock first_chain chain_count
    if {![dict exists $domain_flops $clock]} {
        utl::error FLW 915 "no scan flops on $clock"
    }
    set flops [dict get $domain_flops $clock]
    set count [llength $flops]

    # Stripe height sqrt(3A/N) keeps the serpentine short for spread points.
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach flop $flops {
        lassign $flop x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set area   [expr {max(1.0, double($x_max - $x_min) * ($y_max - $y_min))}]
    set stripe [expr {max(1.0, sqrt(3.0 * $area / $count))}]

    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {int(($y - $y_min) / $stripe)}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $inst $x $y]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Cut into chains whose lengths differ by at most one
    set start 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set chain [expr {$first_chain + $k}]
        set length [expr {$count / $chain_count + ($k < $count % $chain_count ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # scan_in to the first SI
        set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
        set scan_in [$scan_in_port getNet]
        if {$scan_in eq "NULL"} {
            utl::error FLW 916 "scan_in\[$chain\] has no net"
        }
        lassign [scan_port_buffer $block $buffer_master $core_box $scan_in_port scan_in_$chain] \
            in_buffer in_net
        [$in_buffer findITerm A] connect $scan_in
        [$in_buffer findITerm Y] connect $in_net
        set scan_in $in_net
        set previous_net $scan_in
        set previous_x 0
        set previous_y 0
        set wire 0
        set names {}
        foreach member $members {
            lassign $member row along inst x y
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous_net
            [$inst findITerm SE] connect $scan_enable
            if {$previous_net ne $scan_in} {
                incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set previous_net [[$inst findITerm QN] getNet]
            set previous_x $x
            set previous_y $y
            lappend names [string map {\\ {}} [$inst getName]]
        }

        # Last QN to scan_out, through an AND with scan_en in place of the tie
        # cell. The port then stays low in functional mode, as in the RTL,
        # whatever the last flop holds after a reset.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$port getNet]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                utl::error FLW 917 "scan_out\[$chain\] is driven by [$tie getName]"
            }
            odb::dbInst_destroy $tie
        }
        set last [lindex $members end 2]
        lassign [scan_port_buffer $block $buffer_master $core_box $port scan_out_$chain] \
            out_buffer gate_net
        [$out_buffer findITerm A] connect $gate_net
        [$out_buffer findITerm Y] connect $out_net
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous_net
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $gate_net
        $gate setLocation {*}[$last getLocation]
        $gate setPlacementStatus PLACED

        puts $chain_out "chain $chain $clock $length $length"
        foreach name $names {
            puts $chain_out $name
        }
        puts [format "scan_stitch: chain %2d on %-7s %5d flops, %8.1f um of links" \
                  $chain $clock $length [expr {double($wire) / $dbu}]]
    }
}

close $chain_out
puts "scan_stitch: chains written to $chain_file"
