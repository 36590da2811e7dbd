# ============================================================================
# floorplan.tcl : outline, macros, rows, taps and channel keep-outs
# ============================================================================
set from_stage scan
source flow/views.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros by bank, heap, half and level
# ----------------------------------------------------------------------------
set payload {}
set heaps   {}
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $payload_pattern $name -> bank half]} {
        dict set payload $half $bank $inst
    } elseif {[regexp $heap_pattern $name -> heap level]} {
        dict set heaps $heap $level $inst
    } else {
        error "floorplan: macro $name matches neither the payload nor the heap pattern"
    }
}

foreach half {low high} {
    for {set bank 0} {$bank < 4} {incr bank} {
        if {![dict exists $payload $half $bank]} {
            error "floorplan: no payload macro for bank $bank, $half half"
        }
    }
}
for {set heap 0} {$heap < 4} {incr heap} {
    foreach level {4 5 6 7} {
        if {![dict exists $heaps $heap $level]} {
            error "floorplan: no macro for heap $heap, level $level"
        }
    }
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed. The flow checks that the macro row fits in it and
# reports the utilization that the synthesized cells give there.
set payload_width [width_of [dict get $payload low 0]]
set heap_width    [expr {[width_of [dict get $heaps 0 4]] + $heap_channel + [width_of [dict get $heaps 0 7]]}]
set payload_group [expr {4 * $payload_width + 2 * $payload_channel}]
set macro_row     [expr {2 * $payload_group + 4 * $heap_width}]
if {$core_width < $macro_row} {
    error [format "floorplan: core width %.3f um is below the macro row, %.3f um" $core_width $macro_row]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin_x}]
set die_y1  [expr {$core_y1 + $core_margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Facing macros put their pin edges (west in R0) toward a shared channel: the
# west one of each pair is mirrored (MY). Backs abut. The payload halves stand
# at the west and east core edges, and the heaps share the middle.
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Width beyond the macro row goes to both sides of the heap strip
set spare [expr {($core_width - $macro_row) / 2.0}]

proc place_payload_group {half x} {
    global payload payload_width payload_channel core_y0
    for {set bank 0} {$bank < 4} {incr bank} {
        set orientation [expr {$bank % 2 ? "R0" : "MY"}]
        place_fixed [dict get $payload $half $bank] $x $core_y0 $orientation
        set x [expr {$x + $payload_width + ($bank % 2 ? 0 : $payload_channel)}]
    }
    return $x
}

set x [place_payload_group low $core_x0]
set x [expr {$x + $spare}]

# Levels 4 and 6 stand on levels 5 and 7, nearest the flop levels above
for {set heap 0} {$heap < 4} {incr heap} {
    set level4 [dict get $heaps $heap 4]
    set level5 [dict get $heaps $heap 5]
    set level6 [dict get $heaps $heap 6]
    set level7 [dict get $heaps $heap 7]

    place_fixed $level5 $x $core_y0 MY
    place_fixed $level4 $x [expr {$core_y0 + [height_of $level5]}] MY
    set x [expr {$x + [width_of $level4] + $heap_channel}]

    place_fixed $level7 $x $core_y0 R0
    place_fixed $level6 $x [expr {$core_y0 + [height_of $level7]}] R0
    set x [expr {$x + [width_of $level7]}]
}

set x [expr {$x + $spare}]
place_payload_group high $x

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------
# Soft blockages keep the global placer out of the pin channels, while buffers
# that the repair steps add at the macro pins may still be legalized there.
proc keep_out {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

foreach half {low high} {
    foreach bank {0 2} {
        set west [[dict get $payload $half $bank] getBBox]
        set east [[dict get $payload $half [expr {$bank + 1}]] getBBox]
        keep_out [expr {[$west xMax] / double($dbu)}] $core_y0 \
                 [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]
    }
}
for {set heap 0} {$heap < 4} {incr heap} {
    set west [[dict get $heaps $heap 4] getBBox]
    set east [[dict get $heaps $heap 6] getBBox]
    keep_out [expr {[$west xMax] / double($dbu)}] $core_y0 \
             [expr {[$east xMin] / double($dbu)}] [expr {[$east yMax] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
