# ============================================================================
# bad_eco_frozen.tcl : one heap macro moved and one supply strap cut
# ============================================================================
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# First heap macro two sites to the east
set shift [expr {round(2 * $site_width * $dbu)}]
foreach inst [$block getInsts] {
    if {[string match "fakeregfile*" [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus $status
        puts "bad_eco_frozen: [$inst getName] moved by $shift units"
        break
    }
}

# First M5 strap of VDD removed
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {!$removed && ![$box isVia] && $layer ne "NULL" && [$layer getName] eq "M5"} {
            odb::dbSBox_destroy $box
            set removed 1
        }
    }
}
puts "bad_eco_frozen: $removed VDD M5 strap removed"

write_db $::env(CASE_OUT)
