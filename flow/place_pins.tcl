# ============================================================================
# place_pins.tcl
# Ports placed in the order of the pin file
# ============================================================================

source $::env(FLOORPLAN_DATA_DIR)/floorplan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Read the pin file
set pin_order {}
set pin_file [open $::env(PIN_ORDER_FILE)]
while {[gets $pin_file line] >= 0} {
    set fields [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
    if {[llength $fields] == 0} {
        continue
    }
    lassign $fields edge layer group port
    dict lappend pin_order $group $port
}
close $pin_file

# Place each group along its edge
dict for {group ports} $pin_order {
    lassign [dict get $floorplan_pin_spans $group] edge layer start pitch count
    if {$count != [llength $ports]} {
        utl::error FLW 911 "group $group has [llength $ports] ports, the floorplan expects $count"
    }

    set tracks [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge eq "south"} {
        lassign [$tracks getGridPatternX 0] track_offset track_count track_pitch
    } else {
        lassign [$tracks getGridPatternY 0] track_offset track_count track_pitch
    }
    set track_offset [expr {$track_offset / double($dbu)}]
    set track_pitch  [expr {$track_pitch / double($dbu)}]

    set position $start
    foreach port $ports {
        set on_track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
        if {$edge eq "south"} {
            set location [list $on_track 0]
        } else {
            set location [list 0 $on_track]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
