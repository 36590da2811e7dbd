# ============================================================================
# pins.tcl : block pins from the committed pin order
# ============================================================================
set from_stage floorplan
source flow/views.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
set order [dict create north {} west {}]
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} {
        continue
    }
    lassign [split $line ,] edge position port
    if {![dict exists $order $edge]} {
        error "pins: $port is on edge $edge, which carries no pins"
    }
    dict lappend order $edge $port
}
close $table

set listed [concat [dict get $order north] [dict get $order west]]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in {VDD VSS}} {
        continue
    }
    if {[llength [lsearch -all -exact $listed $port]] != 1} {
        error "pins: port $port is listed [llength [lsearch -all -exact $listed $port]] times"
    }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    error "pins: the table lists a port twice"
}

# ----------------------------------------------------------------------------
# Placement on tracks
# ----------------------------------------------------------------------------
proc on_track {value offset pitch} {
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# North pins spread evenly across the core width, west to east
set ports [dict get $order north]
set x0    [expr {[$core xMin] / double($dbu)}]
set span  [expr {[$core dx] / double($dbu)}]
set top   [expr {[$die yMax] / double($dbu)}]
set width [dict get $pin_width $north_pin_layer]
set count [llength $ports]
for {set i 0} {$i < $count} {incr i} {
    set x [on_track [expr {$x0 + ($i + 0.5) * $span / $count}] 0.012 0.048]
    place_pin -pin_name [lindex $ports $i] -layer $north_pin_layer \
        -location [list $x [expr {$top - $pin_depth / 2}]] \
        -pin_size [list $width $pin_depth] -force_to_die_boundary
}

# West pins spread from the core top down to the floor above the macros
set ports [dict get $order west]
set y1    [expr {[$core yMax] / double($dbu)}]
set span  [expr {$y1 - $west_pin_floor}]
set width [dict get $pin_width $west_pin_layer]
set count [llength $ports]
for {set i 0} {$i < $count} {incr i} {
    set y [on_track [expr {$y1 - ($i + 0.5) * $span / $count}] 0.012 0.048]
    place_pin -pin_name [lindex $ports $i] -layer $west_pin_layer \
        -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $width] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
file mkdir $build/pins
write_db $build/pins/$design.odb
