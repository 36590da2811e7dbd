# ============================================================================
# views.tcl : kit views and checkpoint of one OpenROAD stage
# ============================================================================
source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The slow corner alone, unless the stage names both. The macros have one
# view, which serves at every corner.
if {![info exists corners]} {
    set corners slow
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat [dict get $corner_libs $corners] $macro_libs] {
        read_liberty $lib
    }
}

set build $::env(BUILD)
if {[info exists from_stage]} {
    read_db $build/$from_stage/$design.odb
}
