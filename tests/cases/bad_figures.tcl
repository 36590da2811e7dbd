# ============================================================================
# bad_figures.tcl : database with too much SLVT and no clock tree
# ============================================================================
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# Two in five LVT logic cells turned SLVT, above the 35% limit
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [string match TAPCELL* $name]} {
        continue
    }
    incr index
    if {$index % 5 >= 2} {
        continue
    }
    set slvt [$db findMaster ${stem}SL]
    if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
        incr swapped
    }
}
puts "bad_figures: $swapped cells swapped to SLVT"

write_db $::env(CASE_OUT)
