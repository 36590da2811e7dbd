# ============================================================================
# bad_floorplan.tcl : placed design with three floorplan faults
# ============================================================================
source flow/settings.tcl
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Payload macro at the west core edge turned to face the edge
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# First north pin moved to the south edge
place_pin -pin_name dtime_valid -layer M5 -location {20.004 0.120} -pin_size {0.024 0.240} -force_to_die_boundary

# First pin channel left open
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

write_db $::env(CASE_OUT)
