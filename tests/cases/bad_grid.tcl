# ============================================================================
# bad_grid.tcl : grid without VSS straps on M9 in the west half
# ============================================================================
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CASE_IN)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set net    [$block findNet VSS]

# Strap wires and the block pins over them both go
set removed 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M9" && [$box xMax] < $middle} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "M9" && [$box xMax] < $middle} {
                incr removed
            } else {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $kept] == [llength [$bpin getBoxes]]} {
            continue
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $kept {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus FIRM
    }
}
puts "bad_grid: $removed VSS shapes removed"

write_db $::env(CASE_OUT)
