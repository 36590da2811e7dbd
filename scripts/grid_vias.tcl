# ============================================================================
# grid_vias.tcl : the supply via arrays of a grid database, by name and count
# ============================================================================
# usage: GRID_DB=build/base/grid/tms.odb openroad -no_init -exit scripts/grid_vias.tcl
# pdngen names an array via<lower>_<upper>_<width>_<height>_<rows>_<columns>_...
# (sizes in nm), so a height below the 32 nm cut of V7 shows an array that its
# metal does not enclose. A listing, not a check: sign-off's drc judges the GDS.
if {![info exists ::env(GRID_DB)]} {
    error "grid_vias: GRID_DB not set"
}
read_db $::env(GRID_DB)
set block [ord::get_db_block]
array set count {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            incr count([$via getName])
        }
    }
}
foreach name [lsort [array names count]] {
    puts [format "%-36s %6d" $name $count($name)]
}
