# ============================================================================
# scan_swap.tcl
# Swap plain flops for their scan twins
# ============================================================================

# scan_replace crashes on this platform, so each DFFHQN or DFFLQN is rebuilt
# as SDFH or SDFL of the same drive and threshold voltage. SE goes to
# scan_en. SI is tied to the flop's own QN until the chains are stitched,
# which keeps shift mode legal and its hold path local.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives no net"
}

set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx[1-3]_ASAP7_75t_} $master]} {
        lappend plain_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFASRHQN} $master]} {
        utl::error FLW 902 "[$inst getName] ($master) has no scan twin"
    }
}

set swapped 0
foreach inst $plain_flops {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(.+)$} $master -> edge drive threshold
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${threshold}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "no scan master for $master"
    }

    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_qn"]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm QN]  connect $output
    [$scan findITerm SE]  connect $scan_enable
    [$scan findITerm SI]  connect $output
    incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
