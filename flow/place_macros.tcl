# ============================================================================
# place_macros.tcl
# Place the SRAM macros in their floorplan slots
# ============================================================================

source $::env(FLOORPLAN_DATA_DIR)/floorplan.tcl

set block [ord::get_db_block]

# Find each macro by its master and instance path
set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set matched 0
    dict for {group rule} $floorplan_macro_groups {
        lassign $rule group_master pattern
        if {[$master getName] eq $group_master && [regexp $pattern $name -> index]} {
            if {[dict exists $found $group $index]} {
                utl::error FLW 923 "two macros match slot $group $index"
            }
            dict set found $group $index $inst
            set matched 1
        }
    }
    if {!$matched} {
        utl::error FLW 921 "macro $name ([$master getName]) has no slot"
    }
}

# Place and fix
foreach slot $floorplan_macro_slots {
    lassign $slot group index x y orientation
    if {![dict exists $found $group $index]} {
        utl::error FLW 922 "no macro found for slot $group $index"
    }
    set inst [dict get $found $group $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
