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

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

set build $::env(BUILD)
if {[info exists from_stage]} {
    read_db $build/$from_stage/$design.odb
}
