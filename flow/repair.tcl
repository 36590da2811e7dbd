# ============================================================================
# repair.tcl : electrical and setup repair after global placement
# ============================================================================
set from_stage chains
source flow/views.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set stage repair
source flow/repair_common.tcl

timing_line placed

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# LVT is the base and SLVT the only swap. RVT stays out, apart from the clock
# gates that synthesis instantiated.
set repair_dont_use [concat $dont_use *_ASAP7_75t_R]
set slvt_cells      *_ASAP7_75t_SL
set_dont_use $repair_dont_use

# The resizer grows the design by buffering and sizing up to this share of the
# core, macros included. The plan sizes the core at 54%.
set max_utilization 62

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each value for the whole block, so every
# constant pin gets its own tie cell next to it.
set start [clock seconds]
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    repair_tie_fanout -separation 0.5 [get_lib_pins */$cell/$port]
}
estimate_parasitics -placement
step_time tie_fanout $start

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# The resizer skips nets held constant, so the scan controls are released while
# it runs, to have scan_en and scan_mode buffered as they switch in shift mode.
# The margins leave room for the moves of setup repair and legalization.
set max_fanout 32
set_max_fanout $max_fanout [current_design]

proc repair_electrical {} {
    set scan_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_controls
    repair_design -max_utilization $::max_utilization -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $scan_controls
}

set start [clock seconds]
repair_electrical
step_time repair_design $start
timing_line repair_design

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
# The margin covers the distance between placement estimates and the routed
# parasitics with the built tree.
set setup_margin 20

set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
step_time repair_timing $start
timing_line repair_timing

# Above the SLVT budget, the SLVT cells with the most slack go back to LVT and
# LVT alone repairs what that costs.

if {[vt_share SL] > $slvt_budget} {
    set start [clock seconds]
    return_slvt $slvt_budget
    estimate_parasitics -placement
    timing_line slvt_returned

    set_dont_use $slvt_cells
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    step_time slvt_budget $start
    timing_line lvt_repair
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Legalization moves cells by up to a few microns, so the electrical repair runs
# once more on the legal placement, and its buffers are legalized in turn.
set start [clock seconds]
detailed_placement
estimate_parasitics -placement
repair_electrical
detailed_placement
check_placement -verbose
step_time detailed_placement $start

estimate_parasitics -placement
timing_line legalized

set share [vt_share SL]
if {$share > $slvt_limit} {
    error [format "repair: SLVT share %.1f%% is above the %.0f%% limit" $share $slvt_limit]
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
file mkdir $build/repair
write_db $build/repair/$design.odb
