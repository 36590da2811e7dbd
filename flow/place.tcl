# ============================================================================
# place.tcl : port buffers and timing-driven global placement
# ============================================================================
set from_stage grid
source flow/views.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name in the SDC that matches nothing is only a warning to the timer, so
# the stage fails on any warning while a file is read.
proc read_constraints {args} {
    tee -variable log [list read_sdc {*}$args]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
        error "place: [lindex $args end]: $line"
    }
}
read_constraints $sdc_file

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The placer rebuffers every net for timing, so the buffers that abc put in
# without positions are taken out first. buffer_ports skips inputs under case
# analysis, so the scan controls get theirs by name.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell [lindex $port_buffer 0] -net $port \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Target density is the share of the free area (core less macros, taps and
# channel keep-outs) that the movable cells take with their padding, plus a
# margin for the repair steps that follow.
set site       [expr {$site_width * $dbu}]
set movable    0.0
set fixed      0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    if {[$inst isFixed] || [$master isBlock]} {
        set fixed [expr {$fixed + double($width) * $height}]
    } else {
        set movable [expr {$movable + ($width + 2 * $cell_padding * $site) * double($height)}]
    }
}
foreach blockage [$block getBlockages] {
    set fixed [expr {$fixed + double([[$blockage getBBox] getDX]) * [[$blockage getBBox] getDY]}]
}
set core    [$block getCoreArea]
set free    [expr {double([$core dx]) * [$core dy] - $fixed}]
set density [expr {min(0.90, $movable / $free + $density_margin)}]
puts [format "place: movable cells %.0f um2 over %.0f um2 free, density %.2f" \
    [expr {$movable / ($dbu * $dbu)}] [expr {$free / ($dbu * $dbu)}] $density]

# Each timing-driven pass rebuffers all 80,000 drivers, for about a quarter of
# an hour, so the nets are weighted once, where the routability pass starts.
global_placement -timing_driven -routability_driven -density $density \
    -pad_left $cell_padding -pad_right $cell_padding \
    -timing_driven_net_reweight_overflow $reweight_overflow
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# The SI pins stay open until the chains are stitched, so they are the only
# endpoints allowed without a constraint.
set open_inputs [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        dict set open_inputs [string map {\\ {}} [$inst getName]]/SI 1
    }
}

tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set findings {}
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "*unconstrained endpoints*" $line]} {
        continue
    }
    if {[dict exists $open_inputs $line]} {
        continue
    }
    lappend findings $line
}
if {[llength $findings]} {
    error "place: check_setup is not clean: [lrange $findings 0 9]"
}

file mkdir $build/place
write_db $build/place/$design.odb

# The flow times the functional mode only, so the shift file is read last, in
# a mode of its own, just to hold its names to the design.
read_constraints -mode shift $shift_sdc_file
